pdet integration notes
======================

These notes give what the SoC needs to place, connect, time and test the
hardened ``pdet`` block. Behaviour at the ports is specified in *pdet
interface*, and the physical form in *pdet floorplan and clocking*.

Footprint
---------

Release 2.0 puts the function, ports, registers, clocks and timing budgets of
release 1.5 on a smaller outline. Every mask and every view is new, and the
block needs a new place in the SoC floorplan. Release 2.1 keeps release 2.0's
outline, pins and straps, and is laid out again with two faults at the ports
repaired, so its masks and views are new and its abstract's pins and
outline are release 2.0's.

.. list-table::
   :header-rows: 1

   * - quantity
     - releases 1.0 to 1.5
     - releases 2.0 to 2.1
   * - die
     - 2,727.36 x 1,818.18 um, 4,958,832 um2
     - 2,556.96 x 1,704.78 um, 4,359,054 um2
   * - core
     - (10.08, 11.34) to (2,717.28, 1,806.84)
     - (10.08, 11.34) to (2,546.88, 1,693.44)
   * - ``rf_*``, west edge
     - y = 988.26 to 1,008.42
     - y = 842.10 to 862.26
   * - ``ble_*``, ``ant_*``, north edge
     - x = 1,192.80 to 1,383.84
     - x = 1,022.40 to 1,213.44
   * - ``wifi_*``, east edge
     - y = 695.94 to 1,120.14
     - y = 695.94 to 1,006.74
   * - ``axi_*``, ``irq``, south edge
     - x = 1,118.88 to 1,303.20
     - x = 1,033.92 to 1,218.24
   * - clocks and resets, south edge
     - x = 1,324.32 to 1,403.04
     - x = 1,238.88 to 1,317.60
   * - ``scan_*``, ``test_mode``, south edge
     - x = 1,424.16 to 1,911.84
     - x = 1,338.72 to 1,732.32
   * - TopMetal1 straps, 6.0 um wide
     - 45 of each rail, VSS from x = 25.08 um and VDD from 55.08 um, every
       60 um
     - 42 of each rail, VSS from x = 38.52 um and VDD from 68.52 um, every
       60 um

Positions count from the die's lower left corner. Each pin keeps its edge,
its layer and its order along the edge, so a route that reached a pin of
release 1.5 reaches the same pin in the same order along the same edge. The
groups on the north and west edges and the register port's pins keep their
spacing and move by 170.40 um, 146.16 um and 84.96 um. The Wi-Fi and scan
pins are spread over shorter windows: the Wi-Fi pins keep their first
position and close up towards it by up to 113.40 um, and the scan pins move
by 85.44 to 179.52 um. The pin table of these notes gives each bit.

An SoC floorplan built for release 1.5 must change:

* the block's outline and keep-out, 170.40 um narrower and 113.40 um lower,
  and so the place of every neighbour that abuts its north or east edge,
* every route to a pin, which ends at the new position on the same edge,
* the SoC grid's vias onto the straps, which stand at new positions, and
  the supply connection count, 42 straps of each rail in place of 45,
* the LEF abstract, the GDS, the netlist, the SPEF and the Liberty models,
  with the new insertion delays below for the clock balance at the top.

Views
-----

``make views`` writes the hand-off views of the final layout into
``build/views``. Every timing view comes from the sign-off command's own
extraction of the final layout (its parasitics group), which gives one SPEF a
corner: slow at 1.08 V and 125 C with maximum RC, typical at 1.20 V and 25 C,
and fast at 1.32 V and -40 C. Each Liberty model is written in a session that
has only its own corner's libraries and SPEF loaded.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
     - extraction
   * - Liberty timing model, one for each corner
     - ``pdet_slow.lib``, ``pdet_typ.lib``, ``pdet_fast.lib``
     - the router's timing model of the final database, from that corner's
       functional constraints read without ``set_driving_cell``, clocks
       propagated
     - sign-off, that corner
   * - SPEF, one for each corner
     - ``pdet_slow.spef``, ``pdet_typ.spef``, ``pdet_fast.spef``
     - copied from the sign-off extraction
     - sign-off, that corner
   * - constraints, one for each mode and corner
     - ``pdet_func_slow.sdc``, ``pdet_func_typ.sdc``,
       ``pdet_func_fast.sdc``, ``pdet_shift_slow.sdc``,
       ``pdet_shift_typ.sdc``, ``pdet_shift_fast.sdc``
     - ``flow/sdc/pdet.sdc`` with the mean register clock arrival written
       in as numbers (see Ports), so that they read without the sign-off
       installation
     - the arrivals from the sign-off extraction, that corner
   * - LEF abstract
     - ``pdet.lef``
     - the router's abstract of the final database, each layer in use
       blocked over the die
     - none
   * - GDS
     - ``pdet.gds``
     - copied from ``build/flow/final.gds``, the final layout (of the ECO's
       layout, ``build/eco/flow/final.gds``, where ``eco/`` holds a patch)
     - none
   * - netlist, without and with supplies
     - ``pdet.v``, ``pdet_power.v``
     - written from the final database; ``pdet.v`` leaves out the fill
       cells, ``pdet_power.v`` holds every cell with its ``VDD`` and ``VSS``
       connections
     - none
   * - scan description
     - ``pdet.stil``
     - chains traced in ``pdet.v`` from each ``scan_in`` through the scan
       flops to ``scan_out`` (see Test mode and scan)
     - none

The flow's intermediate results stay where the flow writes them.

.. list-table::
   :header-rows: 1

   * - result
     - file
     - make target
   * - synthesized netlist, ``scan_out`` tied low and ``scan_in`` unread
     - ``build/synth/pdet.v``
     - ``synth``
   * - placed netlist and DEF, scan chains stitched
     - ``build/flow/place.v``, ``build/flow/place.def``
     - ``place-def``
   * - chain list of the stitching step
     - ``build/flow/results/scan_chains.txt``
     - ``place``
   * - routed database after the ECO, in the router's own format
     - ``build/flow/results/5_eco.odb``
     - ``eco``
   * - final GDS, DEF and netlist
     - ``build/flow/final.gds``, ``build/flow/final.def``,
       ``build/flow/final.v``
     - ``final``
   * - routed database of the metal-only ECO, where ``eco/`` holds a patch,
       and its record of the spares used and the rerouted nets
     - ``build/eco/flow/results/5_route.odb``, ``build/eco/spares_used.txt``
     - ``eco-spares``
   * - final GDS, DEF and netlist of the ECO
     - ``build/eco/flow/final.gds``, ``build/eco/flow/final.def``,
       ``build/eco/flow/final.v``
     - ``eco-final``

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

The SoC must apply the block's derates (5% early and late) to the block's
instance as to its own cells. The models' clock-to-output arcs are written
without them, and with the instance left underated the slow model read
clock-to-output 210 ps short of flat timing at ``scan_out[10]`` (layout of
commit cdefd6b; not measured again on the final layout).

A model gives each port as a single capacitance at its pin. Every port, the
clocks included, meets one buffer placed within 30 um of
its pin (*pdet floorplan and clocking*, Port buffers), so that capacitance is
the buffer's input and a short wire, and a driver at the top sees the load
that flat timing sees. With the constraints' ``sg13g2_buf_4`` on every input
the models agree with flat timing within 4 ps on every arc (run R33, below).
At release 1.2 the buffers stood where the placer put them, and the worst
input, ``scan_in[4]``, had a setup slack 96 ps short of flat timing and a hold
slack 85 ps over it at the slow corner; the margin that the ``rf_*`` hold
needed for that is no longer needed.

Checks on the views
~~~~~~~~~~~~~~~~~~~

``make views`` holds each Liberty model to flat timing of the final layout at
its corner, with the same constraints and the same SPEF, twice. The first
comparison leaves out the driving cell, so that each input sees the ideal
edge the model was written with; for every input bit it compares the worst
setup and hold requirement from the port to a register, and for every output
bit the latest and earliest clock-to-output from a register, as times from
the clock edge at the clock pin. The second applies the constraints'
``sg13g2_buf_4`` to every input, the clocks included, and their 10 fF to
every output, on both sides, as the SoC will read the model, and compares the
slack of each of these arcs, which holds the driver's delay into the port's
load. Each fails on a difference over 10 ps or 2% of the flat figure,
whichever is larger, on an arc that one side has and the other lacks, and on a
report that can't be read. The reset pins are left out, since their only
constraint is a maximum delay that ignores clock latency, which a model can't
carry. The check also holds the abstract to a pin shape for every port and
supply and nothing on TopMetal2.

On the final layout of release 2.1 (run R33, ``make views``), 846 port arcs
were compared at each corner. The worst differences, model less flat, were:

.. list-table::
   :header-rows: 1

   * - corner and comparison
     - input setup (ps)
     - input hold (ps)
     - output, late (ps)
     - output, early (ps)
   * - slow, ideal edge
     - -0.1 (``scan_in[7]``)
     - +0.1 (``axi_wdata[23]``)
     - +1.4 (``wifi_det_time[31]``)
     - -0.3 (``axi_rdata[0]``)
   * - slow, driving cell (slack)
     - +1.8 (``axi_wdata[16]``)
     - -2.0 (``axi_araddr[3]``)
     - -3.2 (``wifi_det_time[31]``)
     - +1.7 (``axi_arready``)
   * - typical, ideal edge
     - +0.1 (``axi_wdata[10]``)
     - +0.1 (``rf_i[10]``)
     - +1.1 (``wifi_det_time[5]``)
     - -0.4 (``axi_rdata[8]``)
   * - typical, driving cell (slack)
     - +1.4 (``axi_araddr[0]``)
     - -1.6 (``ble_rp_ptr[18]``)
     - -2.5 (``wifi_cfo[14]``)
     - +1.3 (``axi_bresp[1]``)
   * - fast, ideal edge
     - +0.1 (``axi_araddr[4]``)
     - +0.1 (``axi_araddr[6]``)
     - +0.8 (``wifi_det_time[31]``)
     - -0.3 (``wifi_det_time[16]``)
   * - fast, driving cell (slack)
     - +1.1 (``axi_awaddr[1]``)
     - -1.2 (``axi_araddr[1]``)
     - -1.9 (``wifi_det_time[31]``)
     - +1.0 (``ant_err``)

The comparison with the driving cell fails on the views of release 1.2, where
the port buffers stood inside the block: 96 ps of setup slack at
``scan_in[4]`` at the slow corner (85 ps in hold; 72 and 55 ps at typical, 47
and 37 ps at fast), with 59, 66 and 67 failing arcs at the slow, typical and
fast corners. On the layout of release 1.3 before the clock root buffers it
failed on inputs by up to 4 ps over the limit, every input showing the same
14 ps at the slow corner and 11 ps at the typical one, which the clock port's
lumped net gave. The ideal-edge
comparison was seen to fail on a slow model written from the typical SPEF
(769 arcs over the limit, up to 238 ps at ``scan_out[5]``), on a model report
with one arc removed, and on an abstract with a TopMetal2 obstruction added.

Spare cells
~~~~~~~~~~~

The block holds 59 clusters of spare cells for later metal-only fixes
(*pdet floorplan and clocking*, Spare cells): 44 grid clusters outside the
memories and 15 small channel clusters in the SRAM channels, 2,810 cells and
34,722 um2. Their inputs are tied, their outputs open, and they are in every
view. The 147 spare flops are on the clock trees, so their clock pins count in
the clock power, and they are in the scan chains, so the chains' lengths and
the STIL description count them. Their data pins are tied low and their
resets tied off, so they shift and capture 0. A metal-only fix changes the
netlist, the SPEF and the timing views, but not the GDS's base layers, the
abstract or the pins.

Clocks
------

``clk`` runs at 160 MHz and ``aclk`` at 80 MHz. The SoC divides ``aclk`` from
``clk``, and at the block's pins ``aclk`` rises with every other rising edge
of ``clk``. The constraints declare ``aclk`` as a clock generated from the
``clk`` port, divided by two, and every path between the domains is timed
without synchronizers. The SoC must therefore deliver both clocks in phase at
the pins. Any skew it leaves between them comes out of the slack of the paths
between the domains, so ``aclk`` may arrive at its pin at most as far after or
before ``clk`` as the table allows. The figures are the worst setup and hold
slacks of the register paths from ``aclk`` to ``clk`` and from ``clk`` to
``aclk`` in the whole sign-off of release 2.1's final layout (run R33).

.. list-table::
   :header-rows: 1

   * - corner
     - ``aclk`` late by at most (ns)
     - ``aclk`` early by at most (ns)
   * - slow
     - 0.228 (setup, ``lane_freq`` to a lane's phase)
     - 0.750 (hold, ``WIFI_THRESH`` to the 512-lag metric)
   * - typical
     - 0.251 (hold, Wi-Fi long-field event to ``EVENT``)
     - 0.407 (hold, ``WIFI_THRESH`` to the 512-lag metric)
   * - fast
     - 0.129 (hold, Wi-Fi long-field event to ``EVENT``)
     - 0.239 (hold, ``WIFI_THRESH`` to the 512-lag metric)

Over all three corners ``aclk`` may thus be at most 0.129 ns late and
0.239 ns early at its pin against ``clk``.

The block limits the insertion delay of both of its trees to 3.0 ns at the
slow corner, and balances the ``aclk`` tree to the mean register arrival of
``clk``. The SoC balances its own trees to that insertion delay. Port budgets
count from the mean register arrival, not from the pins, so a neighbour's
registers meet the block's budgets only once its tree is balanced this way.

The table gives the late clock arrival at the register clock pins of the
final layout of release 2.1 (run R33), from the clock insertion check at each
corner on the sign-off extraction of that corner, and the mean arrival that
the port budgets count from, as the hand-off constraints hold it (late and
early under the 5% derates). The SoC balances its trees at the slow corner to
the late mean of ``clk``, 2.33 ns (2.28 ns at release 2.0, 2.31 ns at
releases 1.3 to 1.5).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` pins (ns)
     - ``clk`` mean, late and early (ns)
     - ``aclk`` pins (ns)
     - ``aclk`` mean, late and early (ns)
   * - slow
     - 2.235 to 2.448
     - 2.329, 2.108
     - 2.523 to 2.542
     - 2.533, 2.292
   * - typical
     - 1.426 to 1.566
     - 1.505, 1.362
     - 1.588 to 1.603
     - 1.596, 1.444
   * - fast
     - 0.969 to 1.075
     - 1.034, 0.936
     - 1.089 to 1.104
     - 1.096, 0.992

The ``aclk`` tree ends about 0.2 ns after the late mean of ``clk`` at the
slow corner, which the paths between the domains absorb inside the block.

Both clocks must keep running through reset. In shift mode both run at 25 MHz
in phase, so the SoC's divider must be able to pass ``clk`` unchanged to
``aclk`` in test.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both
are active low and asynchronous at the pins, and each enters only its own
two-flop synchronizer and the test bypass. Inside the block the path from each
reset pin to its synchronizer is bounded at 6.25 ns without hold. The SoC needs
no timing relation between a reset and the clocks.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
   * - ``aresetn``
     - ``aclk``
     - 4 ``aclk`` cycles

Either domain may be reset alone while the other runs. The state of each
domain in reset and the first cycles after it are given in *pdet interface*,
section Resets.

Ports
-----

Each port group has its own stretch of edge. The time inside the block is the
period less the outside delay and 0.19 ns of setup uncertainty, counted from
the mean register clock arrival. Every minimum outside delay is zero. The
constraints drive each input as ``sg13g2_buf_4`` does and load each output
with 10 fF.

Every port meets one buffer at its pin. ``wifi_cfo[0]`` is constant low,
driven by a tie cell through its port buffer, since every step angle of the
16-step CORDIC is added or taken away. ``axi_bresp[0]`` and ``axi_rresp[0]``
are constant low in the same way, since the block answers only OKAY and
SLVERR.

.. list-table::
   :header-rows: 1

   * - ports
     - edge and layer
     - clock
     - outside (ns)
     - inside (ns)
   * - ``rf_valid``, ``rf_i``, ``rf_q``
     - west, middle, Metal3
     - ``clk``
     - 2.50
     - 3.56
   * - ``ble_*``
     - north, west of the ring, Metal2
     - ``clk``
     - 3.10
     - 2.96
   * - ``ant_sel``, ``ant_err``
     - north, west of the ring, Metal2
     - ``clk``
     - 3.10
     - 2.96
   * - ``wifi_*``
     - east, between the macro blocks, Metal3
     - ``clk``
     - 4.06
     - 2.00
   * - ``axi_*``, ``irq``
     - south, west of the middle, Metal2
     - ``aclk``
     - 6.25
     - 6.06
   * - ``clk``, ``aclk``, ``rst_n``, ``aresetn``
     - south, middle, Metal2
     -
     -
     -
   * - ``scan_*``, ``test_mode``
     - south, east of the middle, Metal2
     - ``clk``
     - 1.00
     - 5.06

The budgets count from the mean clock arrival over every register and
memory clock pin of the port's clock, on the rising edge. Under the constraints' derates that arrival has
a late and an early value, and each delay counts from the one that a
neighbour's register would see in the same check. Input maximum and output
minimum delays count from the late mean, input minimum and output maximum
delays from the early mean. ``flow/sdc/pdet.sdc`` finds the mean through the
SDC procedures of the installed sign-off command, which name a register near
the mean as reference pin. The hand-off constraints in ``build/views`` carry
the mean of each corner as a number added to the budget instead, with the
values below from the sign-off extraction of release 2.1's final layout (run
R33, ``make views``).

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` late (ns)
     - ``clk`` early (ns)
     - ``aclk`` late (ns)
     - ``aclk`` early (ns)
   * - slow
     - 2.3294
     - 2.1076
     - 2.5329
     - 2.2917
   * - typical
     - 1.5053
     - 1.3620
     - 1.5957
     - 1.4438
   * - fast
     - 1.0339
     - 0.9355
     - 1.0960
     - 0.9916

Power
-----

The block's ``VDD`` and ``VSS`` pins are its TopMetal1 straps, 6.0 um wide,
42 of each rail on a 60 um pitch with VSS and VDD in turn every 30 um, running
the full height of the die (Footprint). The block draws nothing on
TopMetal2, which is free over the whole block for the SoC's grid and wiring.
The SoC joins the straps from a TopMetal2 grid by vias where the two cross.
The block is placed unrotated or mirrored, because a turn of 90 degrees would
run its straps along the SoC's TopMetal2 instead of across it.

The block's own static drop must stay within 3% of the supply on each rail,
measured from its TopMetal1 pins. The drop of the SoC grid up to those pins
adds to it, so the chip's budget has to be split between the two levels. The
figures below are from the whole sign-off of release 2.1's final layout (run
R33), at the typical corner, on the activity of the bench's workload run.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - power, workload, 160 MHz
     - 186.8 mW at release 2.1, 30.9 mW of it in the clock tree's buffers and gates (188.0 mW at 2.0, 187.9 mW at 1.5, 188.0 mW at 1.3, 185.6 mW at 1.2, 217.7 mW at 1.0)
   * - static drop, ``VDD``
     - 0.260% (3.11 mV)
   * - static drop, ``VSS``
     - 0.249% (2.98 mV)
   * - left to the SoC grid up to the block's pins
     - 2.74% on each rail

The drop was computed with every TopMetal1 pin shape held at the supply, so
the SoC's share assumes that its grid feeds each of the 126 pin shapes of
``VDD`` and 127 of ``VSS`` on the 42 straps of each rail, as a TopMetal2 grid
crossing them does.

Layers and keep-outs
--------------------

.. list-table::
   :header-rows: 1

   * - layer
     - inside the block
     - for the SoC over the block
   * - Metal1 to Metal4
     - cells, signal wires, the macros' own wiring and supply pins
     - nothing
   * - Metal5
     - signal wires, supply straps over the macros
     - nothing
   * - TopMetal1
     - ``VDD`` and ``VSS`` straps, which are the supply pins
     - vias down onto the straps only
   * - TopMetal2
     - nothing
     - free for the SoC's grid and wiring

The abstract marks Metal1 to TopMetal1 as obstructed over the whole block,
except for the signal pins and the TopMetal1 straps. Signal pins lie on the
die edge, on Metal2 along the north and south edges and on Metal3 along the
east and west edges, and the SoC reaches each on its own layer from outside.
No cell of the SoC may stand within the block's outline. Pins, their edges
and their positions are listed in *Pins* below.

Memories
--------

The twelve SRAMs are internal to the block and have no pin at its boundary.
Each wrapper ties the pins below, so the SoC has nothing to drive for them.

.. list-table::
   :header-rows: 1

   * - pin
     - tied to
     - reason
   * - ``A_DLY``
     - 1
     - the macro's timing as its Liberty view gives it
   * - ``A_BM``
     - all ones
     - every write writes the whole word
   * - ``A_BIST_EN``, ``A_BIST_CLK`` and the other ``A_BIST_*`` inputs
     - 0
     - no memory BIST in this block
   * - ``A_MEN``
     - ``enable`` and not ``test_mode``
     - contents are kept while scan shifts

Memory contents are not reset and are not part of any scan chain. A memory
test from the SoC is therefore not possible through this block.

Test mode and scan
------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - use
   * - ``scan_en``
     - 1
     - shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - bypasses the reset synchronizers and holds every SRAM idle
   * - ``scan_in``
     - 16
     - chain inputs
   * - ``scan_out``
     - 16
     - chain outputs, low in the synthesized netlist

In functional mode both ``scan_en`` and ``test_mode`` are held low. To shift,
the tester sets both high, holds both resets high, and drives ``clk`` and
``aclk`` in phase at 25 MHz. Each port then has 10 ns of the 40 ns period
outside the block. While ``test_mode`` is high each domain's reset follows
its pin directly, so the tester controls reset in capture. The constraints
define ``func`` and ``shift`` only, and capture has no timing mode of its own.
The block's 62 clock gates are open while ``scan_en`` is high, so every
chain shifts. In capture ``scan_en`` is low, and each gate passes the capture
pulse only while its functional enable, which chain flops drive, is high;
flops behind a closed gate keep their shifted value. A pattern generator
therefore models the gates from the cells' Liberty, and ``pdet.stil`` notes
this in its capture procedure.

.. list-table::
   :header-rows: 1

   * - port
     - shift
     - capture
   * - ``scan_en``
     - 1
     - 0
   * - ``test_mode``
     - 1
     - 1
   * - ``rst_n``, ``aresetn``
     - 1
     - 1, or driven by the tester
   * - ``clk``, ``aclk``
     - pulsed together
     - pulsed together

No chain mixes the two clocks. In the final layout of release 2.1 (run
R33) chains 0 to 14 hold 1,232 or 1,233 ``clk`` flops each and chain 15 holds
618 ``aclk`` flops, the spare flops included, so a load takes 1,233 shifts,
about 49 us at 25 MHz. The chains are stitched by location after placement,
so their order changes with each layout.

``build/views/pdet.stil`` describes the chains of the final layout for a
pattern generator. It is a subset of STIL (IEEE 1450-1999) and holds the
blocks ``Signals``, ``SignalGroups``, ``Timing``, ``ScanStructures`` and
``Procedures``. Each ``ScanChain`` gives its length, ``ScanIn`` and
``ScanOut`` port, ``ScanInversion``, ``ScanMasterClock`` and every flop
instance in shift order, from the ``scan_in`` end. The instance names are
those of ``pdet.v`` without the Verilog escape. The procedure ``load_unload``
holds the shift values of the table above and ``capture`` the capture values.
The one waveform table runs at the 40 ns shift period, with the clocks high
for the first 20 ns, the scan inputs changed at 5 ns and the scan outputs
strobed at 35 ns, inside the 10 ns that the shift constraints leave outside
the block on each side.

The description is written by ``flow/scripts/scan_stil.py``, which traces
each chain from ``scan_in`` through the scan data input and Q of each flop and
any buffers or inverters to ``scan_out``, follows each flop's clock to its
clock port and its shift enable to ``scan_en``, and fails on a broken or
forked chain, a flop left off every chain, a chain with two clocks, or a
shift enable that does not follow ``scan_en``. It was seen to fail on a copy
of the netlist with one scan input moved to an open net.

Antenna switch and arbiter errors
---------------------------------

``ant_sel`` bit 0 selects BLE and bit 1 Wi-Fi. It is one-hot or zero, changes
in the same cycle as the grants, and never moves from one radio to the other
without at least one cycle at zero. A request gives its grant three cycles
later at the earliest, and the grant holds until the radio drops its request.

The arbiter checks its state register every cycle. On a non-code word both
grants and ``ant_sel`` go low at the next edge, and ``ant_err`` rises and
stays high until software writes 1 to ``EVENT`` bit 0. The same event sets
that bit, which raises ``irq`` when ``IRQ_EN`` bit 0 is set. A radio that
still holds its request is granted again three cycles later, as from idle,
so the SoC sees a dropped grant and then a fresh one. ``ant_sel`` at zero
connects the antenna to neither radio.

Wi-Fi events
------------

``wifi_det`` marks a short training field and wakes the Wi-Fi radio.
``wifi_ltf`` marks the long training field that follows it. From release 1.2
``wifi_ltf`` comes only within 2,560 accepted samples after a ``wifi_det``, so
software and the radio can take it as the second half of the same preamble.
Without a ``wifi_det`` since the detector was enabled there is no
``wifi_ltf``, unless ``WIFI_CTRL`` bit 1 is set. From release 1.4 that bit
(RW, reset 0, cleared by ``aresetn`` alone and kept through ``rst_n`` alone and
through a disable) lets ``wifi_ltf`` rise from a long field alone, as at
release 1.1, so a frame too weak for ``wifi_det`` is reported again, at the
cost of the window's protection against simultaneous BLE packets. Software
that writes ones to unlisted bits of ``WIFI_CTRL`` sets it, and can tell
release 1.4 from 1.3 by reading the bit back. At release 1.1 three or four simultaneous BLE packets could
raise ``wifi_ltf`` alone (in 19 of 4,096 model trials), and a weak frame could
raise it from its long field alone, below about 18 rms. A radio that woke on
``wifi_ltf`` alone must now wake on ``wifi_det``. With ``WIFI_PLATEAU.LTF``
more than about 630 above ``WIFI_PLATEAU.STF`` the long field ends outside the
window and is not reported (*pdet specification*, section Qualification and
plateaus).

LANES
-----

The hardened block is built with ``LANES`` fixed at 5. ``ID`` reads
0x5044_0005, the bits of ``LANE_EN`` above bit 4 read zero, an access to the
registers of lane 5 or above completes with SLVERR, and ``ble_hit_lane``
carries 0 to 4. A different lane count needs a new synthesis, outline and
layout of the block.

What a neighbour must not assume
--------------------------------

.. list-table::
   :header-rows: 1

   * - assumption
     - fact
   * - ``*_rp_ready`` is registered
     - It acts on the replay output flops in the cycle it is sampled and takes
       part of the port's inside budget.
   * - ``*_rp_ready`` may follow ``*_rp_valid`` through logic
     - A ready formed from valid is a path through both blocks that neither
       budget covers. Ready must leave a register of the radio.
   * - ``*_rp_valid`` stays high until its beat is taken
     - A new start, an error or the loss of the grant discards the waiting
       beats, and valid may fall without ready.
   * - ``clk`` and ``aclk`` are unrelated
     - They are timed as one clock and its half, with no synchronizer between
       them, and must arrive in phase: ``aclk`` at most 0.129 ns late and
       0.239 ns early against ``clk`` at the pins (section Clocks, run R33).
   * - the clocks may stop during reset
     - Both must run while either reset is low.
   * - port budgets count from the clock pins
     - They count from the mean register arrival, up to 3.0 ns after the pins.
   * - the synthesized netlist shows the scan chains
     - Chains exist only in the placed and later netlists.
   * - a grant can come sooner than three cycles
     - With the switch free a request gives its grant three cycles later,
       never sooner.

Sources of the figures
----------------------

.. list-table::
   :header-rows: 1

   * - view or figure
     - run
     - commit
   * - layout, views, clock arrivals, skew between the clocks, chains, power
       and drop
     - R33, whole sign-off, SIGNOFF PASS, the clock insertion check and
       ``make views``; R35, ``make signoff`` from a clean checkout
     - 5da75cf, release 2.1
   * - outline, pins and straps
     - R27, whole sign-off, SIGNOFF PASS; R30 with the die held to
       4,360,000 um2
     - f75f3cc, release 2.0; 3011908, release 2.0.1
   * - release 1.5, for comparison
     - R24 and R26
     - d858977
   * - release 1.3, for comparison
     - R19 and R20
     - 397df58
   * - release 1.2, for comparison
     - R15 and R17
     - cc1f4fa
   * - release 1.1, for comparison
     - R13 and R14
     - dee3700
   * - release 1.0.1, for comparison
     - R11 and R12
     - 1588c5c
   * - release 1.0, for comparison
     - R9 and R10
     - 101e162

Run records are kept in the repository's run table.

