pdet floorplan and clocking
===========================

This manual gives the physical form of ``pdet`` on IHP SG13G2 and the
arithmetic behind its sizes and margins. Figures taken from a build name the
file they were read from. All other figures are derived from the kit's views,
the constraints and the flow scripts.

Timing budgets
--------------

SRAM read
~~~~~~~~~

The SRAM read sets the clock trees. At the slow corner the kit's views give
read data 5.15 to 5.50 ns after the macro clock. The capture flop is a scan
flop, and the setup uncertainty of the clock is added on top.

.. list-table::
   :header-rows: 1

   * - term
     - ns
   * - slowest read data after the macro clock
     - 5.50
   * - the same with the 5% late derate
     - 5.78
   * - setup of the capture scan flop
     - 0.33
   * - setup uncertainty
     - 0.19
   * - read path in all
     - 6.30

The read needs 6.30 ns in a period of 6.25 ns. The SRAM clock pins therefore
need a branch of their own that reaches them about 1.1 ns before the mean
register arrival at the slow corner, and about 0.45 ns before it at the fast
corner. The 5% clock derate then costs about 0.1 ns on the SRAM branch and
0.15 ns on the register branch of a 3.0 ns tree, and the read keeps about
0.8 ns. Each read-data bit is captured by a flop within about 50 um of its
pin, in the channel row in front of the pin.

Both macros have characterized slow and fast views in the kit, so none of the
SRAM figures rests on a typical view. The derate and clock-to-Q terms in this
section assume a tree of 3.0 ns and are estimates.

SRAM hold and write
~~~~~~~~~~~~~~~~~~~

The same early clock covers the macros' input hold. The kit asks for up to
1.04 ns of hold on the write data at the slow corner and 0.41 ns at the fast
corner. The wrappers tie the bit mask high, so the mask has no timed path. At
the slow corner the 1.1 ns advance alone exceeds the hold. At the fast corner
the 0.45 ns advance leaves almost nothing, so the plan provides one pair of
``sg13g2_buf_2`` at each write-data and address driver ahead of its fan-out.
The built branch gives 0.42 ns of advance to the ring and 0.51 ns to the
Wi-Fi lines at the fast corner, and with the wire and the drivers' own delay
every SRAM input met hold there after the tree (worst +0.39 ns on ring bank 2
and +0.22 ns on a window line, before routing). The pairs are therefore not
inserted, and the sign-off hold figures decide whether they are needed.

.. list-table::
   :header-rows: 1

   * - drivers
     - nets
   * - ring write data, shared by the eight banks
     - 48
   * - ring bank addresses, eight banks of 8 bits
     - 64
   * - lag line write data, two lines of 48 bits
     - 96
   * - window line write data, two lines of 64 bits
     - 128
   * - lag and window line addresses, four lines of 8 bits
     - 32
   * - total
     - 368

The 736 buffers of 9.07 um2 take about 6,700 um2, about 0.3% of the cell area
at placement. They count in the 2% share of cell area that hold buffers may
take.

A write leaves the logic in front of the macro about 3.4 ns.

.. list-table::
   :header-rows: 1

   * - term
     - ns
   * - period
     - 6.25
   * - advance of the SRAM clock
     - -1.10
   * - setup uncertainty
     - -0.19
   * - clock derate on both branches
     - about -0.25
   * - clock-to-Q of the launching scan flop
     - about -0.45
   * - setup of the macro enable
     - -0.85
   * - left for logic and wires
     - about 3.4

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the block's registers. The
time inside the block is the period less the outside delay and the 0.19 ns of
setup uncertainty, so the Wi-Fi port keeps 6.25 - 4.06 - 0.19 = 2.00 ns.
Every port has a minimum outside delay of zero.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside (ns)
     - inside (ns)
   * - ``rf_*``
     - ``clk``
     - 2.50
     - 3.56
   * - ``ble_*``, ``ant_*``
     - ``clk``
     - 3.10
     - 2.96
   * - ``wifi_*``
     - ``clk``
     - 4.06
     - 2.00
   * - ``axi_*``, ``irq``
     - ``aclk``
     - 6.25
     - 6.06
   * - ``scan_*``, ``test_mode`` in ``func``
     - ``clk``
     - 1.00
     - 5.06
   * - every data port in ``shift``
     - both at 40 ns
     - 10.00
     - 29.81

Each ``*_rp_ready`` pin is the one input that does not land in a flop first.
It drives the load enable of the 49 replay output flops of its port, the 48
data bits and the valid bit, and the valid bit of the skid register behind
them. Its path runs through the port buffer at the pin, a gate and a buffer
tree of about 50 loads. In the final layout of release 1.3 at the slow corner
(sign-off extraction), the buffer takes 0.13 ns, the path to a replay output
flop 1.19 ns from the pin, and that flop's setup 0.32 ns, so the path keeps
0.30 ns of the Wi-Fi port's 2.00 ns.

Every data input enters through its port buffer at the pin, which drives the
wire into the block in place of the SoC's driver, and every output leaves
through one. The buffer's own delay, 0.1 to 0.2 ns where the logic lies near
the pin, comes out of the time inside; where the logic lies far, the buffer
drives the long wire that the SoC's driver drove before (``rf_i[3]``: 0.59 ns
into the wire to the sample port, with 1.84 ns of setup slack left). The
budgets of the table are unchanged. ``axi_bready`` and
``axi_rready`` also act on their response flops in the same cycle, within the
6.06 ns of ``aclk``.

Latency
~~~~~~~

Each latency is the number of register stages between the pins, so an event
at the pins in cycle t leaves in cycle t + n.

.. list-table::
   :header-rows: 1

   * - latency
     - stages as built
     - cycles
     - limit
   * - request to grant
     - request port register, arbiter state, grant and ``ant_sel`` registers
     - 3
     - 4
   * - last qualifying sample to ``wifi_det``
     - ``rf_`` port register, spine register, detector input register,
       partial products, products, rounded terms, window sums,
       normalization, magnitude parts, magnitude, compare, output register
     - 12
     - 14

The products take three stages. The first forms 6-bit partial products, the
second sums them to the full products, and the third adds, rounds and
saturates the terms. Normalization cuts P and R to 16 significant bits before
the squares. The plateau counter is compared with its length in front of the
output register, so it adds no stage of its own.

A long path is cut in the RTL, rather than left to repair, whenever placed
timing at the slow corner, with scan flops, clock gates, derates and
uncertainty, misses the period by more than 5%.

Clock trees
~~~~~~~~~~~

``clk`` has a period of 6.25 ns at the ``clk`` port. ``aclk`` is declared as
a clock generated from the ``clk`` port, divided by two, at the ``aclk`` port,
so every path between the domains is timed. In ``shift`` both clocks run at
40 ns in phase.

The insertion delay of both trees must stay at or below 3.0 ns at the slow
corner, because the neighbours in the SoC balance their own trees to it. The
``aclk`` domain holds about 600 flops against about 18,200 on ``clk``, and its
tree is built apart and comes out earlier. After the tree step, buffers are
added at the ``aclk`` root until the mean ``aclk`` register arrival is within
0.06 ns of that of ``clk`` at the slow corner, on the placement's wire
estimate, and they are then fixed. On the sign-off extraction of release
2.1 the ``aclk`` registers end about 0.2 ns after the ``clk`` mean (run
R33). A
``clk`` tree later than the ``aclk`` tree would turn each ``aclk`` to ``clk``
path into a hold repair.

The tree builder clusters eight sinks at a time, the kit's fan-out limit,
and bounds skew at 0.6 ns. Once the tree stands, each clock port's root
buffer is placed at its pin (Port buffers). The twelve SRAM clock pins are taken off their
nets before the register tree is built (``flow/scripts/pre_cts.tcl``). After
it, each group of SRAMs that shared a net gets its own branch from the clock
port, a small tree of its own, and buffers at the branch head until the
group's mean arrival lies 1.1 ns, within 0.06 ns, before the mean register
arrival at the slow corner (``flow/scripts/memory_clock.tcl``). The four
Wi-Fi lines have a clock gate of their own in the detector, with the same
enable and test enable as the gate of its registers, and that gate is moved
to the head of their branch. A gate that served memories and registers
alike would be copied there instead. Once the tree exists the constraints are read
again, so that port budgets count from the mean register arrival, and timing
repair runs only then. Hold repair keeps 0.1 ns of margin. Repair of slew and
capacitance keeps 20% below Liberty's limits (``CAP_MARGIN``,
``SLEW_MARGIN``), since the routed layout's extracted wires load the long nets
more than the estimates do: without the margin, 2 slew and 4 capacitance pins
of the ring's first mux level were over at sign-off.

ECO on the routed layout
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/eco.tcl`` is the last routed stage (``make eco``). The routed
database is first written as DEF (``make routed-def``) and the sign-off
command's parasitics group extracts it at each corner (``make
eco-parasitics``). The ECO reads the routed database with those parasitics,
since the flow's own extraction reads long nets lighter: on one select path
of the ring's first mux level it read +0.19 ns where sign-off read -0.41 ns.
It reports the worst setup and hold slack and the slew, capacitance and
fan-out misses of the standard cells, repairs slew and capacitance with the
flow's margins, setup where the slack is under 0.1 ns and hold where it is
under 0.07 ns. The hold repair at global route keeps 0.1 ns in the flow's
estimate, which the sign-off extraction reads down to about 0.05 ns at the
scan-in ports, so the ECO pads hold back to 0.07 ns. Unchanged cells are
locked while the new and changed ones are legalized, the wires of every net
whose pins changed or that touches a changed cell are taken up, and
incremental global routing and detailed routing wire them again before the
fill cells return. With nothing changed, the layout passes on as it was. The
final stage reads the ECO's database. The memories' Liberty views give their
outputs a capacitance limit of 6.4e-14 in units of pF, which no load meets;
the ECO counts those pins apart and leaves them.

Floorplan
---------

Outline
~~~~~~~

The die is a 3:2 rectangle, 2,556.96 x 1,704.78 um. Releases 1.0 to 1.5 had
an outline of 2,727.36 x 1,818.18 um, sized at RTL freeze for 63% of the core
in cells and macros at placement. The layouts built on it showed how much of
it the design needs, and release 2.0 takes the same cells and macros on an
outline 12.1% smaller, the largest 3:2 outline within its area goal of
4,360,000 um2.

The outline is derived from the placed layout of release 1.5 (run R24), as
the floorplan check reads it. Everything in the core that is not a row is set
by the macro masters and the clearances below: the macros, their keep-outs and
channel keep-outs, the ring's column gap and its apron, the east passage and
the cell-free strips beside the ring and the 128 lag line. That area, 1.144 mm2,
does not shrink with the outline, so the rows lose all that the core loses.
The margin from die to core is 10.08 um (21 sites) on the east and west and
11.34 um (three rows) on the north and south. The plan aims at about 75% of
the core in cells and macros. The core for a utilization u follows from the
first line below, the die height H from the second, and the core is then
taken to whole sites of 0.48 um and rows of 3.78 um.

::

   core = (cells at placement + macros) / u
   (1.5 H - 2 x 10.08) (H - 2 x 11.34) = core

At u = 0.76 this gives a die of 2,500.32 x 1,666.98 um (4,167,983 um2), whose
rows would be 75% filled. The area goal allows at most 1.5 H x H =
4,360,000 um2, which gives H = 1,704.9 um, and the rows and sites below it
give the outline of the table, at 72.5%.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.5 (R24)
     - release 2.0
   * - cells at placement, spares included
     - 2.212 mm2
     - 2.198 mm2
   * - macros
     - 0.895 mm2
     - 0.895 mm2
   * - core outside the rows
     - 1.144 mm2
     - 1.144 mm2
   * - rows, and their share filled with cells
     - 3.717 mm2, 59.5%
     - 3.123 mm2, 70.4%
   * - rows west of the macros' keep-outs, and their share filled
     - 2.456 mm2, 63.1%
     - 2.013 mm2, 75.5%
   * - core, cells and macros at placement
     - 2,707.20 x 1,795.50 um, 4,860,778 um2, 63.9%
     - 2,536.80 x 1,682.10 um (5,285 sites, 445 rows), 4,267,151 um2, 72.5%
   * - core from (10.08, 11.34) to
     - (2,717.28, 1,806.84)
     - (2,546.88, 1,693.44)
   * - die
     - 2,727.36 x 1,818.18 um, 4,958,832 um2
     - 2,556.96 x 1,704.78 um, 4,359,054 um2

Global routing sets the limit. On this outline it uses 24% of the signal
tracks (22% at release 1.5) and ends with no overflow (run R27). On the outline for
76% it used 25%, but the wires that rise beside the ring's west side and turn
into its lower channel overflowed one or two gcell edges at the channel's
west mouth, both with the stock straps and with the straps set about the
ring's edge as below. It closed only with a strap 10.6 um from that edge,
where no rule of the plan sets one (the run record, trials G19 to G23), so
release 2.0 keeps the outline at its area goal.

``DIE_AREA`` and ``CORE_AREA`` in ``flow/design.mk`` hold these numbers, with
``PLACE_UTILIZATION``, the 72.5% that the floorplan check holds the placement
to. The check fails when the placed die or rows differ from them. The
specification's limit on the die area stays that of release 1.5
(4,958,832 um2). From release 2.0.1 the block's sign-off configuration also
holds a goal of at most 4,360,000 um2 on the die area, for the block and for
a metal-only fix, and run R30 is the first sign-off that holds it. The
sign-off runs of release 2.0 (R27 to R29) held only the locked bar, although
this manual said otherwise at 2.0; the die met 4,360,000 um2 by its figure.

Macro placement
~~~~~~~~~~~~~~~

Macros are never rotated, so that their Metal4 supply pins stay upright under
the horizontal Metal5 straps. Every signal pin of a macro lies on one long
edge. The macros stand in pairs, the upper one R0 with its pins facing down
and the lower one MX with its pins facing up, so both face one shared channel.

The channel is set to 90 um, and the lower macro of each pair is rounded up to
its row, so every channel is 89.12 um wide. With the 5 um keep-out at each pin
edge it leaves 79.12 um, 20 whole rows of 3.78 um. These rows are for both
macros' capture flops, the write-data fan-out and the first read mux level,
and their tracks carry every signal pin of both macros. Each macro has a
keep-out of 10 um on its other three edges, with a placement blockage over it.
Pairs stand 20 um apart, so their keep-outs close the gap and no row runs
between them. The ring's two columns stand 120 um apart, and a placement
blockage keeps the whole column gap free of cells. It goes on as an apron
30 um deep south of the ring, 30 um wider than the gap on each side. The ring
stands 10 um back from the core's east edge, the Wi-Fi window lines and the
512 lag line 20 um, and the 128 lag line 28 um.

.. list-table::
   :header-rows: 1

   * - unit
     - macros
     - arrangement
     - extent (um)
   * - ring
     - eight 256x48, each 596.48 x 118.78 um
     - north-east corner, 10 um from the east core edge, two columns of two
       pairs
     - 1,312.96 x 675.12
   * - Wi-Fi lines
     - two 256x48 lag lines and two 256x64 window lines, each window line
       784.48 x 118.78 um
     - south-east corner, 20 um from the east core edge (the 128 lag line
       28 um), two pairs, each lag
       line over its window line
     - 784.48 x 675.12

A pair is 2 x 118.78 + 90 = 327.56 um tall, and two pairs with the 20 um gap
between them are 675.12 um tall. The ring is two banks and the column gap
wide, 2 x 596.48 + 120 = 1,312.96 um. Banks 0 to 3 share the upper channel of
the ring and banks 4 to 7 the lower one, so that each channel can hold the
first read mux level of its banks. The ring's channels run west through both
columns and open into the core. The lag line of 512 stands over its window
line at the south edge, with the pair of the 128 lag above it. The Wi-Fi
datapath fills the channels of its lines and the core west and north of
them.

Channels and passages
~~~~~~~~~~~~~~~~~~~~~

Metal3 is closed over the whole of each macro, and global routing finds no
Metal2 or Metal4 track across a bank, so a wire leaves a channel only along
it, on Metal3 and Metal5, and crosses the ring from north to south only in the
column gap or in the east passage. The east passage is the 10 um between the
macros and the core edge together with the 10 um die margin, and it runs past
the Wi-Fi lines as well. Metal5 over the banks is open, but serves only wires
that pass the ring. The registers of the ring's central buffer lie south of
the ring, below the column gap and its apron.

A ring channel carries the pins of four banks: the shared write data
(48 wires), two pair words of 48 bits, four addresses of 8 bits, the enables
and the selects, about 200 wires besides clock and scan. A Wi-Fi channel
carries every pin of a lag line and a window line, 48 + 48 + 64 + 64 data
bits and two addresses, about 240 wires. Global routing gives a channel about
3.1 tracks per um of its width on Metal3 and Metal5 together (22 tracks on a
7.2 um gcell edge, after the layer adjustments), so 240 wires need about
78 um, and the two pin keep-outs add 10 um. The channels are therefore set to
90 um, the most that the floorplan check allows.

South of the lower banks about 300 wires leave the ring: the four pair words
(192), the write data (48) and the clock, scan, select and address wires.
Metal2 at half and Metal4 at 85% of their 2.08 tracks per um give 2.8 upright
tracks per um, so the column gap needs about 107 um, and it is 120 um wide.
This holds only where no row runs. The core grid joins the rails of each row
to every TopMetal1 strap through a via stack 6 um wide, and in a gcell under a
strap these stacks leave as few as 5 of its 19 upright tracks. Across the gap
they took about 50 of its 320 tracks. No cell may stand in the gap, so its rows
are cut (``rows.tcl``). South of the ring the rows lose the same share, and the
gap's wires need a front about 1.2 times as wide as the gap before they reach
cells. The apron gives them 180 um.

The east passage is about 20 um wide beside the ring and about 30 um beside
the Wi-Fi lines. The 10 um die margin alone gave 27 upright tracks, which was
2 to 4 tracks short beside the lower eastern banks and beside the 128 lag
line. With the Wi-Fi lines 10 um back, the passage beside the 128 lag line was
still 2 or 3 tracks short on 17 gcell edges at global routing, on the lag
line's capture flop outputs and two clock nets that rise along it to the
Wi-Fi logic north of the lines, so the lines stand 20 um back.

Beside the Wi-Fi lines the passage held rows about 10 um wide, on which no
cell stood in the layout of release 1.3. A placement blockage now covers the
passage from the 128 lag line's keep-out to the core's edge and from the
core's south edge to that line's top, so those rows are cut and the passage's
upright tracks serve only the wires that rise beside the lines. With the
lines 20 um back, the passage beside the 128 lag line was still one track
short on eight gcell edges at global routing (trial G10), on the capture flop
outputs of the 128 path, so that line stands 8 um further back than the
others.

West of the ring, every wire between the BLE replay port at the north edge and
the ring's central buffer south of the ring, and every wire that enters the
lower channel at its west mouth, rises beside the western banks. Wires and
blockages take 80 to 88% of the upright tracks of the 20 gcells west of the
ring beside banks 4 and 1 at global routing, so single gcells there reach
the router's capacity. Global routing was one or two tracks short beside the
south-west bank, in gcells that the bank's edge cuts to 11 of 19 upright
tracks and among rows 60 to 77% full, against 56% over the core. A placement
blockage keeps cells out of a strip 60 um wide outside the bank's keep-out,
from 60 um below the ring, past the lower channel's mouth, to 60 um above the
south-west corner of bank 4, and out of a square of 60 um at the 128 lag
line's north-west corner, where the Wi-Fi datapath's wires rise north. Their
rows are cut, as under the column gap.

The same wires pass under the TopMetal1 strap that stands 15 um west of the
ring, whose via stacks to the rails take most of the upright tracks of the
gcells under it. A third blockage keeps cells out of the 8 um between that
strap's west side and the ring's keep-out, from the foot of the strip to
30 um below the core's north edge, where the BLE port's buffers stand within
30 um of their pins. Those rows are cut, so the strap drops no via stack
there.

With the first strip ending at the lower channel's mouth, global routing
ended with no overflow in trial G14, with one track over beside the mouth
at release 1.5 (run R24), and with none at release 2.0 (run R27). With the
netlist of release 2.1, six of the seven trials G24 to G30, with and without
these blockages, left one to four tracks over, each time at another gcell of
that column, beside the mouth, bank 4's corner or bank 1, as the cells
moved. Release 2.1's layout ends with none (run R33), but the column keeps
no margin to speak of.

Pins
~~~~

Signal pins on the north and south edges are on Metal2, and those on the east
and west edges on Metal3. The io placer chose each pin's position within the
windows below for the layout of release 1.0, and releases 1.0.1 to 1.5 kept
every pin there. ``flow/pin_placement.tcl`` holds those 432 positions
(generated by ``make pin-placement`` from the pin placement that the flow
wrote for that layout). Release 2.0 has a new footprint, so the pins move
along their edges, and each keeps its edge, layer, window and order along the
edge. ``pins.tcl`` derives the windows from the die and the placed macros and
places each group in its window before the io placer runs, which then finds no
pin left to place:

* the Wi-Fi pins and the scan pins filled their windows at release 1.0, and
  are spread over the new windows in proportion to their old spacing,
* the BLE and antenna pins and the register port pins keep their spacing and
  stand at the window's end next to the ring and the middle of the edge, as
  before,
* the sample pins and the clock and reset pins keep their spacing, centred in
  their windows.

Each pin lies on the layer's track grid and at least two tracks from the next,
and the script stops if a pin would leave its window. The pin table of the
integration notes gives the positions of release 2.0, and SoC floorplans
route to them from then on.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - window
   * - ``rf_*``
     - west
     - 200 um centred on the middle of the edge
   * - ``ble_*``, ``ant_*``
     - north
     - from 20 um inside the corner to 10 um short of the ring
   * - ``wifi_*``
     - east
     - from 10 um above the Wi-Fi lines to 10 um below the ring
   * - ``axi_*``, ``irq``
     - south
     - from 20 um inside the corner to 60 um west of the middle
   * - ``clk``, ``aclk``, ``rst_n``, ``aresetn``
     - south
     - 40 um either side of the middle
   * - ``scan_*``, ``test_mode``
     - south
     - from 60 um east of the middle to 10 um short of the Wi-Fi lines

The Wi-Fi window is the core height less both macro blocks and both
clearances, 1,693.44 - 11.34 - 2 x 675.12 - 20 = 311.86 um before the macros
are rounded to the rows. The 137 Wi-Fi pins need 115 um at two tracks apart,
and span y = 695.94 to 1,006.74 um. The Wi-Fi replay port's region, a square of
155 um, stands between the lines and the ring in the same window.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - groups
   * - west
     - 25
     - ``rf_*``
   * - north
     - 125
     - ``ble_*``, ``ant_*``
   * - east
     - 137
     - ``wifi_*``
   * - south
     - 145
     - ``axi_*`` and ``irq``, clocks and resets, ``scan_*`` and ``test_mode``

Logic placement
~~~~~~~~~~~~~~~

The sample pins enter at the middle of the west edge, and the sample spine
carries each sample east along the middle of the die to the lanes, the ring
and the Wi-Fi detector. The placer draws each unit towards the pins and macros
it serves, and only the two replay ports are held in regions. In
``build/flow/place.def`` the lanes lie in the west and centre of the die, the
AXI registers near the south pins, and the ring and Wi-Fi logic beside their
macros. The arbiter's few cells serve pins on the north and east edges and lie
near the middle of the die.

Replay port regions
~~~~~~~~~~~~~~~~~~~

Each ``*_rp_ready`` pin must reach the load enable of 49 flops within its
port's time inside the block, 2.00 ns on the Wi-Fi port. Left to itself,
the placer puts both ports beside the ring's central buffer, which lies
about 0.7 to 0.9 mm from the Wi-Fi pins (estimated from the floorplan). ``port_regions.tcl`` therefore holds each port in
a region at its pins before the first placement, so that the pins and the scan
order follow it. The long wire then falls on the full-cycle path from the
central buffer to the port's skid and output registers.

A region holds the port's registers, found by the name of the port instance,
and every gate whose outputs reach only cells already in the region. The
search stops at gates shared with other logic, such as the central buffer's
output mux and the reset, and never passes a register. The region is a square
sized for the members at a density of 0.5, so that repair buffers, which join
no region, still find room in it. The script stops if a region leaves the core
or overlaps a macro. The figures below are read from
``build/flow/logs/3_1_place_gp_skip_io.log``.

.. list-table::
   :header-rows: 1

   * - region
     - corner
     - cells
     - side (um)
   * - ``wifi_port``
     - east core edge, 10 um below the ring
     - 538
     - 155.0
   * - ``ble_port``
     - north core edge, 10 um west of the ring
     - 507
     - 155.0

Finding macros and pins
~~~~~~~~~~~~~~~~~~~~~~~

The layout scripts name no coordinates of their own. They query the database
and derive every position from the core, the die and the macro masters.

``macros.tcl`` finds each macro by a pattern on its instance name among the
instances whose master is a block, and stops unless exactly one matches. It
reads the sizes from the masters, places each pair from the core's north-east
or south-east corner, and rounds each position down to the site and row grid.
It puts the placement blockages over the ring's column gap and its apron, the
east passage, the corners west of the ring and of the 128 lag line, and the
strap beside the ring's west edge.
It fails if any macro of the netlist is left without a place.

``rows.tcl`` cuts the rows around the macros, and it removes each row, or the
part of a row, that lies under a placement blockage of no macro over the
row's full height.

``pins.tcl`` derives the windows above from the placed macros and the die,
and places each group in its window in the order of release 1.0's placement.
It fails if a signal port has no position in that placement, if a pin would
leave its window, or if a pin of a group stood on another edge.

``macro_flops.tcl`` runs after global placement. For each signal pin of each
macro it follows a net of exactly two pins, through at most eight buffers and
inverters with an even number of inverters, to the D or Q pin of a scan flop.
It moves that flop into the row just outside the macro's keep-out, centred on
the pin, removes the buffers and inverters between them and joins the flop's
pin to the macro pin's net. A flop that captures a memory output, or alone
drives a memory input, thus stands in front of its pin before legalization.
Pins on nets with more loads, such as the ring's shared write data, are left
to the placer. The timing-driven placement puts inverter pairs as well as
buffers on these nets; while the script followed buffers only, 37 of the 384
ring capture flops stayed up to 688 um from their pins and their reads missed
setup by 0.55 ns. Following inverter pairs too, it moves 608 flops and every
ring capture flop ends within 38 um of its pin after legalization.

``first_mux.tcl`` runs next. Each gate of the ring's first read mux level
joins one read bit of the two banks that face each other across a channel.
Left to the placer, these gates followed their registers south of the ring,
and both banks' bits left the channel. The script follows each capture flop's
output past buffers and inverters, and moves every gate reached from the
capture flops of exactly two banks to the midpoint of those flops, with the
buffers and inverters in front of it. It moves 184 of the 192 gates, and one
wire a bit then leaves the channel. The other eight are mapped with another
structure and stay where the placer put them.

``reset_ports.tcl`` runs after them and puts an input buffer on ``rst_n`` and
``aresetn``. The port buffering skips both, since each reaches a reset bypass
mux that is kept untouched, and every port needs a buffer between it and the
logic.

Port buffers
~~~~~~~~~~~~

Every data input drives exactly one buffer, and every data output is driven
by one, placed at the port's pin. The port buffering of the flow inserts them
before global placement, and the placer then puts many of them hundreds of
microns inside, near their loads. A timing view of the block lumps such a port
net into the pin's capacitance, so that the SoC's driver reads the wrong delay
(``scan_in[4]`` was 85 ps optimistic in hold at release 1.2, integration
notes, Views). ``port_buffers.tcl`` runs after the second scan stitching,
since the first mux step moves every buffer that follows a capture flop, a
``scan_out`` buffer at the end of a chain included. It inserts a
``sg13g2_buf_2`` where a port has no buffer of its own (the constant output
``wifi_cfo[0]``, and ``scan_en``, which the timing-driven placement gave an
inverter tree), puts each buffer on the free sites nearest its pin and holds
it ``FIRM``, so that neither legalization nor the placement improvement draws
it back towards its loads. Each port net is ``dont_touch``, so that later
repair buffers behind the port buffer and never on the port net. The
farthest buffer pin stands 24.6 um from its port pin (``ble_rp_ptr[9]``,
final layout of release 1.3), in the fourth row below the north edge: 11 um
lie between the port pin and the core edge, and the rest is the rows taken by
the buffers of the neighbouring pins. A bound of 30 um leaves 5.4 um for a
buffer that legalization pushes one row further.

``rst_n`` and ``aresetn`` have their own ``dont_touch`` buffers in front of
their synchronizers and bypass muxes (``reset_ports.tcl``), and these are
placed at the pins in the same way. ``clk`` and ``aclk`` get theirs once the
tree is built (``post_cts.tcl``): each port drives one ``sg13g2_buf_16`` on
the free sites at its pin, held ``FIRM``, and its tree, with the memory
branches and the ``aclk`` delay buffers, hangs behind it. Without it the clock
port's net ran to the tree's root buffer and the memory branch heads, the
model lumped that net into the clock pin, and with the SoC's driving cell its
clock arrival came 14 ps later than flat timing at the slow corner.

``make check-pins`` (``checks/pin_check.py``) holds the layout's pins to the
pin table of the integration notes, whose positions it freezes, and to the
edges, layers and order of release 1.0's placement in
``flow/pin_placement.tcl``, and fails unless every port's net joins its pin
to exactly one buffer whose pin on that net lies within 30 um of the port
pin. The distance runs from the port pin to the nearest point of the
buffer's input pin for an input port and its output pin for an output port,
with the pin's shape from the cell views.

Spare cells
~~~~~~~~~~~

Spare cells let a late logic fix change metal masks only. They stand in
grid clusters, each with the same cells, on a grid over the standard-cell
area, and in smaller channel clusters inside the memory blocks. Each is a
cell of the library's approved list that the function does not use, tied off
and left in place for such a fix.

The mix follows the logic most likely to change: the register port's decode,
the arbiter, the Wi-Fi detector's qualification and event logic, and the
lanes' control and hit logic. Synthesized alone, these modules hold 36,110
cells, of which 13% are flops, 12% ``a22oi``, 9% each ``nand2``, ``o21ai`` and
``inv_2``, 8% ``nor2``, 6% ``xnor2`` and 5% ``a21oi``. The change of release
1.2 added 12 flops and about 170 gates to the Wi-Fi detector, about one flop
to 14 gates. A grid cluster holds three flops and 37 logic gates, three of
them ``mux2`` so that a spare flop on the free-running clock can hold its
value where the new register follows a clock gate. One ``buf_2`` and one
``buf_4`` drive a long patch net, and the tie cells hold the inputs. Release
1.3 had four flops in each grid cluster. The fourth was dropped to keep the
spare area within 2% of the cell area with the channel clusters added.

.. list-table::
   :header-rows: 1

   * - cell
     - in each grid cluster
     - in each channel cluster
     - area in a grid cluster (um2)
   * - ``sg13g2_sdfrbpq_1``
     - 3
     - 1
     - 190.5
   * - ``sg13g2_nand2_1``
     - 4
     - 1
     - 29.0
   * - ``sg13g2_nor2_1``
     - 4
     - 1
     - 29.0
   * - ``sg13g2_inv_2``
     - 4
     - 1
     - 29.0
   * - ``sg13g2_o21ai_1``
     - 3
     - 1
     - 27.2
   * - ``sg13g2_a21oi_1``
     - 3
     - 1
     - 27.2
   * - ``sg13g2_a22oi_1``
     - 3
     - 1
     - 32.7
   * - ``sg13g2_xnor2_1``
     - 3
     - 1
     - 43.5
   * - ``sg13g2_mux2_1``
     - 3
     - 1
     - 54.4
   * - ``sg13g2_and2_1``
     - 2
     - 1
     - 18.1
   * - ``sg13g2_xor2_1``
     - 2
     - 1
     - 29.0
   * - ``sg13g2_or2_1``
     - 1
     - 1
     - 9.1
   * - ``sg13g2_nand2b_1``
     - 1
     - 1
     - 9.1
   * - ``sg13g2_nor2b_1``
     - 1
     - 1
     - 9.1
   * - ``sg13g2_a21o_1``
     - 1
     - 1
     - 12.7
   * - ``sg13g2_nand3_1``
     - 1
     - 1
     - 9.1
   * - ``sg13g2_nor3_1``
     - 1
     - 1
     - 9.1
   * - ``sg13g2_buf_2``
     - 1
     - 1
     - 9.1
   * - ``sg13g2_buf_4``
     - 1
     - 1
     - 14.5
   * - ``sg13g2_tielo``
     - 12
     - 6
     - 87.1
   * - ``sg13g2_tiehi``
     - 1
     - 1
     - 7.3

A patch net runs from a spare cell to the logic it mends. At the slow corner,
with a 0.3 ns input slew and the flow's wire estimate (2.07 ohm and 0.173 fF
per um), the weakest spare, ``nand2_1``, takes 0.31 ns into 100 um, 0.58 ns
into 300 um and 0.72 ns into 400 um, with an output slew of 0.53 ns at 300 um.
A patch net may take a tenth of the period, 0.625 ns, so that a fix that takes
a signal out to a cluster and back costs about 1.25 ns. That gives a reach of
330 um from the point to be mended to a spare cell. The cells of a cluster
stand up to about 30 um from its centre, and a grid point that falls on a
blockage moves up to about 30 um more, so a grid cell of width w and height h
may leave its farthest point, (w + h) / 2 from its centre, at most 270 um
away. The core, 2,536.8 x 1,682.1 um, is cut into 10 x 6 cells of
253.7 x 280.4 um, the fewest that do so, whose corners lie 267.0 um from the
centre. On release 2.0 seven grid points that fall on blockages move 55 to
65 um along x and y, so the rule alone no longer bounds the reach
(267 + 65 + 30 = 362 um).
The spare check measures it by route instead, and the worst row point of the
release's layout lies 297 um from the farthest cell of its nearest full grid
cluster.

Distances to spares are measured along a path that a patch net can take:
around the macros, since no wire crosses a bank upright and a channel's wires
leave it only along it. The reach rests on the flow's wire estimate, which
reads long nets lighter than the sign-off extraction (ECO on the routed
layout), so a fix is timed at sign-off before it is taken. Paths with little
slack, such as the SRAM reads and writes in the channels and the replay
ports' ready paths, may not afford two patch nets of full reach.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - patch net reach
     - 330 um
   * - grid
     - 10 x 6 points, 253.7 x 280.4 um
   * - grid clusters
     - 44
   * - channel clusters
     - 15
   * - cells in each grid cluster
     - 55, 685.9 um2
   * - cells in each channel cluster
     - 26, 303.0 um2
   * - spare area
     - 34,722 um2, 1.54% of the final cell area of run R27

``spares.tcl`` runs after the first global placement, ahead of the first scan
stitching. The ring and the Wi-Fi lines each form a memory block, the box of
macros that stand closer than 130 um, carried to the core's edge where it lies
within 30 um of it. A block holds the SRAM channels, the rows beside the
shorter lines and the east passage. No grid cluster stands within 60 um of a
block, since the blocks' mouths carry the channels' wires past the grid's via
stacks. A cluster that stood 35 um west of the ring sat among 22 tracks of
global-route overflow there. The script takes each grid point and finds, by
query, the nearest point within 200 um whose 40 um square lies on rows and
clear of every macro keep-out, placement blockage and memory block with its
60 um. The 16 points on or beside the memories find none and are left out.
Each cluster's cells are placed on legal sites in that square and held
``FIRM``, so that the placer spreads the logic around them.

Channel clusters
^^^^^^^^^^^^^^^^

The rows inside the memory blocks hold the macros' capture flops, the
write-data fan-out, the first read mux level and the Wi-Fi datapath beside
the shorter lines. The grid clusters leave their deepest points about 800 um
from a cluster, so the blocks take channel clusters of their own. A channel
cluster holds one cell of each kind of the table, 26 cells in a 24 um square,
so that every row lies within the reach of a spare of each kind while the
channels, which carry the SRAM buses, lose as few sites as possible.

The channels are the tightest routing of the die. Their wires run along them
on Metal3 and Metal5 and turn up or down to the macros' pins on Metal2 and
Metal4. The table gives the routed wire across each channel in the layout of
release 1.3 (run R19), in tracks of Metal3 and Metal5 together, for 40 um
steps of each part of the channel. Global routing offers about 276 such
tracks across a channel (3.1 per um), and detailed routing about 370.

.. list-table::
   :header-rows: 1

   * - channel
     - first 120 um from the mouth
     - middle of the west column
     - beside the column gap
     - middle of the east column
     - last 120 um
   * - ring, lower
     - 144 to 167
     - 117 to 142
     - 100 to 210
     - 40 to 96
     - 44 to 49
   * - ring, upper
     - 114 to 124
     - 91 to 113
     - 79 to 127
     - 36 to 88
     - 28 to 31
   * - Wi-Fi, 512 pair
     - 137 to 150
     - 76 to 179 (the whole middle)
     - none
     - 76 to 179 (the whole middle)
     - 34 to 47
   * - Wi-Fi, 128 pair
     - 30 to 45
     - 44 to 129 (the whole middle)
     - none
     - 44 to 129 (the whole middle)
     - 57 to 69

Upright wires are few: Metal2 and Metal4 together carry the equivalent of 6 to
34 wires across the channel in each 40 um of its length, of about 112 tracks
at global routing, and up to 55 beside the ring's column gap. A channel
cluster's seven tie nets stay within its square, on Metal2 and short pieces
of Metal3, and no net of it runs along the channel, so it costs the channel
sites and a little local wire, not the tracks that the buses need. The
channel clusters therefore hold one cell of each kind only and stand on each
channel's middle line, as far from both macros' pins as the channel allows,
where the capture flops' pin escapes and the buses' turns to the pins are
fewest. The first mux level also stands on that line, midway between its two
capture flops, and gives way to a cluster by a few sites.

The script samples the rows in the blocks and, from the west, takes the
westmost points still beyond the reach of every cluster. A place counts as
within reach of a point when one of the two L-shaped paths between them
passes no macro and its length, with the square's width, is at most 330 um.
Of the places on a channel's middle line whose 24 um square is free, that
bring all of those points within reach, and that stand within reach of a
cluster already placed, it takes the eastmost, as in covering a line with
intervals from one end, and repeats until no point is left. The last rule
keeps every channel cluster within reach of another, so that a fix that
needs more cells of a kind than one cluster holds reaches the next cluster
through a spare buffer. In the layout of release 2.0 (run R27) this gave a
cluster every 300 um or so from each mouth:

.. list-table::
   :header-rows: 1

   * - channel
     - channel clusters, x of the centre (um)
   * - ring, lower (y = 1,180)
     - 1,340, 1,640, 1,790, 2,090, 2,390
   * - ring, upper (y = 1,528)
     - 1,410, 1,710, 2,010, 2,310
   * - Wi-Fi, 512 pair (y = 174)
     - 1,930, 2,230, 2,500
   * - Wi-Fi, 128 pair (y = 522)
     - 1,950, 2,250, 2,500

The lower ring channel's cluster at 1,790 stands at the west column's east
end, beside the column gap, where the chain from the mouth needs it. The
east end of each ring channel lies within reach of the last cluster.

Every gate input and each flop's D is tied low, eight pins to a tie cell (the
library's fan-out limit), and each flop's ``RESET_B`` is tied high. Outputs
are left open. The gates and ties are ``dont_touch``, and every later step
that removes cells without a load (the scan stitching's clean-up of buffers
and inverters) reaches only nets of the scan path, which no spare gate is on.
The flops are left free, since a ``dont_touch`` flop stops the tree builder,
and they are clocked and scanned like every other flop. Each is on the clock
tree of ``clk``, except that two of a grid cluster's three flops are on ``aclk``
where the register port's flops make up a tenth or more of the flops within
reach, and a channel cluster's flop is on ``aclk`` where they make up most of
them. Their scan enable is on ``scan_en`` and they are stitched into the
chains by location, so that manufacturing test covers them. A metal-only fix
that uses a spare flop changes only the net on its D pin. Every register of
the block resets synchronously, so a new one takes its domain's reset through
logic on D and keeps ``RESET_B`` on the tie. Its clock and scan path stay as
they are. A new register behind a clock gate takes a spare ``mux2`` in front
of D to hold its value while the gate is shut.

Spare check
^^^^^^^^^^^

``make check-spares`` (``checks/spare_check.py``) reads the layout and this
section. It fails unless every grid cluster and every channel cluster holds
exactly its column of the table, the number of each is the table's, grid
clusters stand outside the memory blocks and channel clusters inside, every
point of the rows outside the blocks lies within the reach of a full grid
cluster (measured from the point to the cluster's centre and on to its
farthest cell), every point of every row, inside the blocks as well, lies
within the reach of an unused spare of each kind, and every channel cluster
lies within the reach of another cluster. Points are sampled every 5 um along
each row. The distances to spares and between clusters run around the
macros, on a grid of 5 um on which the macros are closed, to the cell's or
the cluster's centre, with 5 um added for the grid. A row that
cannot take a spare within reach without overflow would be listed here, in a
table headed row and reason, and the check would print it, unjudged, by name.
No row is so listed.

A fix the size of release 1.2's change, 12 flops and about 170 gates, takes
five grid clusters, and from a point outside the blocks the fifth nearest
stood 439 um away at the median and 818 um at worst (to its farthest cell,
in the layout of run R19), so such a fix needs patch nets beyond the reach,
through spare buffers.

Metal-only fixes
^^^^^^^^^^^^^^^^

A metal-only fix of a release is made on its final database, which ``make``
rebuilds exactly from the release's commit. The RTL and test changes go into
``eco/`` as patches, which ``make`` applies to a copy, and the fix itself as a
Tcl script in ``eco/``. ``eco_spares.tcl`` loads the final database, sources
the script and gives it procedures to find the nearest unused spare of a
kind (by query, with Manhattan distances as the reach is measured, and for a
flop on a given clock), to move a spare's inputs off its ties onto the patch
nets, to make new nets, and to carry a net beyond the reach through spare
buffers. ``dont_touch`` is lifted from a spare only for its own connections.
The script names each used flop with its RTL register, for the equivalence
copy. The stage then destroys the wires of every net whose pins changed and
routes those nets again with global and detailed routing in incremental
mode. It adds, removes, moves and resizes no cell, leaves the fill in place,
and runs no repair. It writes the spares used, the length of each rerouted
net before and after, the registers and the repeaters to
``build/eco/spares_used.txt``, which the spare check and the equivalence copy
read. ``signoff/pdet_eco.toml`` holds the ``[frozen]`` table against the
release's final layout (ports, base layers, clock tree, pins, pin order and
outline, with the layers above Metal5 unchanged) and the goals of no cell
added, removed or resized. The points to mend are found in the release's
routed netlist, for example by simulating it on random register values and
comparing each net with the function that the RTL gives the point, as
release 1.4 did (*pdet release notes*, Release 1.4).

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - use
   * - Metal1
     - horizontal
     - cell wiring, supply rails of 0.44 um along the rows
   * - Metal2
     - vertical
     - signals, pins on the north and south edges
   * - Metal3
     - horizontal
     - signals, pins on the east and west edges
   * - Metal4
     - vertical
     - signals, supply pins of the macros
   * - Metal5
     - horizontal
     - signals, supply straps over the macros
   * - TopMetal1
     - vertical
     - supply straps, which are the block's supply pins
   * - TopMetal2
     - horizontal
     - none, left to the SoC

Signals use Metal1 to Metal5. The router wires Metal2 to Metal5, and Metal1
stays with the cells and their rails. Global routing takes half of Metal2's
capacity off for pin access, 30% of Metal3's, which crosses the mouths of the
macro channels, and 15% of Metal4's and Metal5's.

The TopMetal1 straps are 6.0 um wide, VDD and VSS in turn every 30 um (a
pitch of 60 um for each net), and run the full height of the die. Each strap
drops a via stack to every rail under it, which takes upright tracks, and the
wires that rise beside the ring's west side pass the mouth of its lower
channel there. ``pdn.tcl`` therefore sets the straps so that the ring's west
edge lies midway between two of them, 15 um from each. With the stock offset
of 15 um a strap stood 2 um from that edge on a trial outline 4% smaller than
release 2.0's, and global routing left a track over at the mouth (trial G20).
On release 2.0 the 84 straps stand with their centres 38.52 um (VSS) and
68.52 um (VDD) from the die's west edge and every 60 um after, so that the
ring's west edge at 1,223.52 um lies 15 um from the straps on either side. The Metal1 rails join them through via stacks
without Metal5 straps over the rows, since such straps left the VSS rails near
them without vias. Each via of a stack holds at most two columns of cuts. A
stack as wide as the strap, 6 um, took up to 17 of the 19 upright tracks of
each gcell under a strap on Metal2 and Metal4, which left single gcell edges
with 2 or 3 tracks over the die and cut the ring's south-west corner to 10 or
11. Two columns of cuts are about 2 um wide, and the drop stays far inside
its limit. The stacks' Metal2 to Metal4 patches for minimum area
(``DRCFILL``) are part of the vias. Over each macro, Metal5 straps 2.0 um wide on a 30.24 um
pitch (eight rows), offset 3.78 um, cross the macro's upright Metal4 supply
pins and join TopMetal1 above them. At that pitch both ``VDD!``, which covers
a third of the macro at its pin edge, and ``VDDARRAY!`` meet a VDD strap, and
Metal5 over the macros stays mostly free for signals.

The static drop must stay within 3% of the supply on each rail, 36 mV at the
typical 1.20 V, measured from the TopMetal1 pins. In a hierarchy this limit is
shared between the levels, because the SoC grid's drop to the pins adds to the
block's own.

Scan and clock gating
---------------------

Every flop is a scan flop. After the floorplan each flop is replaced by its
scan twin, with the scan data tied to its own output and the scan enable on
``scan_en``, before the power grid is built. After the first global placement
the scan flops are grouped by the clock port that reaches them through gates,
buffers and inverters. Each chain holds the flops of one clock, so no chain
mixes ``clk`` and ``aclk`` flops and no lockup latch is needed. The 16 chains
are shared between the clocks in proportion to their flops. Each clock's flops
are ordered by location, up through the western half of them and back down
through the eastern half, in bands of 40 um, and cut into chains of nearly
equal length. A chain that would end on a synchronizer's first stage is turned
so that the flop starts it instead, since ``scan_out`` would otherwise read
that stage outside the scan path.

The chains are stitched again after global placement, once the flops at the
memory pins and the first read mux level have moved
(``post_global_place.tcl``). Chained where they first stood, south of the
ring, the moved flops had scan links that crossed the column gap and the east
passage for no other reason. The second stitching keeps the buffers of the
scan ports, and buffers and inverters left without a load are removed.

``build/flow/results/scan_chains.txt`` of run R27's build lists 15 chains of
1,232 or 1,233 ``clk`` flops and one chain of 618 ``aclk`` flops, the 147
spare flops included.

``scan_en`` reaches the scan enables through a buffer tree in which no net
drives more than eight pins. The clock gates are ``sg13g2_slgcp_1``, one in
each gate wrapper of the RTL, with ``scan_en`` on the test enable so that
every clock runs while shifting. The build adds no clock gates of its own, and
the current netlist holds 62 (``build/synth/cells.txt``). In test mode the
wrappers hold every macro's enable low, and the reset synchronizers are
bypassed. Shift runs both clocks in phase at 25 MHz.

Approved cells
--------------

``make kit`` reads the kit's slow Liberty and writes the approved list by
removal only, to ``build/kit``. A rule that matches no cell of the kit stops
the step.

.. list-table::
   :header-rows: 1

   * - removed
     - cells
   * - four-input AND, NAND, OR and NOR
     - ``sg13g2_and4_*``, ``sg13g2_nand4_*``, ``sg13g2_or4_*``,
       ``sg13g2_nor4_*``
   * - four-input mux
     - ``sg13g2_mux4_1``
   * - delay cells
     - ``sg13g2_dlygate4sd*``
   * - tri-state drivers
     - ``sg13g2_ebufn_*``, ``sg13g2_einvn_*``
   * - bus keeper
     - ``sg13g2_sighold``
   * - weakest buffer and inverter
     - ``sg13g2_buf_1``, ``sg13g2_inv_1``

The current list holds 64 cells and removes 20 (``build/kit/approved.txt``
and ``build/kit/removed.txt``). Synthesis takes the removed cells as its
don't-use list, and the layout steps apply the same list from the floorplan
on. Ties are ``sg13g2_tiehi`` and ``sg13g2_tielo``, the clock tree takes the
approved ``sg13g2_buf_*`` cells, and every repair draws on the approved list
alone. Fill takes only the approved ``sg13g2_fill_*`` cells and no decap
cells. Hold repair therefore has only ``sg13g2_buf_2`` and larger, and its
buffers must stay under 2% of cell area, about 44,000 um2 at the current
placement area.

``make check-cells`` reads the synthesized and placed netlists, and the final
GDS where the flow has written one, and fails on any instance of a cell
outside the list. The two SRAM macros are allowed by their LEF.

Floorplan check
---------------

``make check-floorplan`` reads the placed design and fails on any of the
following.

.. list-table::
   :header-rows: 1

   * - subject
     - requirement
   * - outline
     - die at the origin, 3:2 within 1%, die and rows equal to the frozen
       ``DIE_AREA`` and ``CORE_AREA``
   * - utilization
     - cells and macros over the core within 3 points of ``PLACE_UTILIZATION``, 72.5%
   * - macros
     - twelve, R0 or MX only, keep-outs of at least 2 um under a placement
       blockage, each MX macro facing one R0 macro across 30 to 90 um, the
       ring in the north-east and the Wi-Fi lines in the south-east corner
       within 30 um, no cell inside a keep-out
   * - pins
     - each group on its edge and in its part of that edge
   * - layers
     - routing up to Metal5, no signal wire above it, grid on Metal1, Metal5
       and TopMetal1, supply pins on TopMetal1 only
   * - scan
     - every flop a scan flop, 16 complete chains, each scan flop in exactly
       one, ``scan_en`` to every scan enable through buffers of fan-out eight
       or less
