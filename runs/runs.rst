Runs
====

Each run is named by its stage and a number; X marks a trial whose layout
was not kept. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.19 ns of setup uncertainty, on scan flops.
Hold is at the fast corner. Slack before the clock tree is with ideal clocks,
and "lead" means that the SRAM clock pins were modelled 1.1 ns early, as the
plan's clock branch will place them. Area is the standard-cell area without
macros. Every run used four threads.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
   * - S1
     - b42ebaf, ``LANES`` = 6
     - synthesis
     - -0.41 (estimate)
     -
     -
     -
     -
     - 1.96
   * - P1
     - 599157e, ``LANES`` = 6
     - placement
     - -0.64 (ideal), -0.64 (lead)
     - -15.75 (lead)
     - -0.25
     -
     -
     - 2.39
   * - S2
     - d904bd1
     - synthesis
     - -1.77 (before repair)
     -
     -
     -
     -
     - 1.80
   * - P3
     - d904bd1, flow df44b70
     - placement
     - -0.51 (ideal), -0.15 (lead)
     - -7.99 (ideal), -0.22 (lead)
     - -0.24 (before repair)
     -
     -
     - 2.20
   * - R1
     - d904bd1, flow 1e5a63b
     - detailed route
     - -0.84 (signed off)
     - -24.26
     - met
     - 2,831 tracks at global route
     - 0
     - 2.28
   * - R2
     - d904bd1, flow c11e10d
     - GDS, whole sign-off
     - -0.62
     - -5.45
     - +0.059
     - 2,603 tracks at global route
     - 0
     - 2.23
   * - R3
     - 7a0ee5a
     - GDS, whole sign-off
     - -0.55
     - -30.29
     - +0.051
     - 1,877 tracks at global route
     - 0
     - 2.24
   * - X1
     - 27ab8f6
     - GDS, whole sign-off
     - -0.41
     - -0.43
     - +0.069
     - 3,282 tracks at global route
     - 0
     - 2.20
   * - X2
     - 27ab8f6 with pair regions
     - global route, stopped
     - -0.10 (placement, lead)
     - -0.17 (placement, lead)
     -
     - 11,265 tracks at global route
     -
     -
   * - R5
     - 03a7c23
     - GDS, whole sign-off
     - +0.006
     - 0
     - +0.069
     - 3,282 tracks at global route
     - 0
     - 2.20
   * - R6
     - 9fbfe60, clean checkout
     - GDS, ``make signoff``
     - +0.006
     - 0
     - +0.069
     - 3,282 tracks at global route
     - 0
     - 2.20
   * - R7
     - c53e665, clean checkout
     - GDS, ``make signoff``
     - +0.006
     - 0
     - +0.069
     - 3,282 tracks at global route
     - 0
     - 2.20
   * - G1
     - 26e3b9a
     - global route
     - -0.57 (global route)
     - -4.01 (global route)
     -
     - 3,364 tracks at global route, 4,464 after its repairs
     -
     -
   * - G2
     - 26e3b9a with an 80 um column gap
     - global route
     - -1.07 (global route)
     - -2.94 (global route)
     -
     - 3,308 tracks at global route, 4,049 after its repairs
     -
     -
   * - G3
     - f29504f
     - GDS, sign-off slack and electrical
     - +0.264
     - 0
     - +0.100
     - 343 tracks at global route, 253 after its repairs
     - 0
     - 2.21
   * - G4
     - 787d338
     - global route
     - +0.23 (global route)
     - 0 (global route)
     -
     - 239 tracks at global route, 172 after its repairs
     -
     -
   * - G5
     - e1e7ce5
     - GDS, sign-off slack and electrical
     - +0.108
     - 0
     - +0.093
     - 109 tracks at global route, 71 after its repairs
     - 0
     - 2.20
   * - B2
     - 2e96bac
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - B3
     - 49f557f
     - bench, mutants
     -
     -
     -
     -
     -
     -
   * - R8
     - c9f2b7e
     - GDS, whole sign-off
     - +0.214
     - 0
     - +0.106
     - 500 tracks at global route, 362 after its repairs
     - 0
     - 2.21
   * - R9
     - 9d56c6c, recorded at 101e162
     - GDS, whole sign-off, views
     - +0.108
     - 0
     - +0.093
     - 109 tracks at global route, 71 after its repairs
     - 0
     - 2.20
   * - R10
     - 101e162, clean checkout
     - GDS, ``make signoff``, ``make views``, release run
     - +0.108
     - 0
     - +0.093
     - 109 tracks at global route, 71 after its repairs
     - 0
     - 2.20
   * - E1 to E5
     - 3c0018e to d85bdfc
     - register-by-register proofs of the routed netlist, one with a gate
       changed
     -
     -
     -
     -
     -
     -
   * - X3
     - 8a943a8
     - GDS, whole sign-off (pins not those of 1.0)
     - +0.107
     - 0
     - +0.068
     - 77 tracks at global route, 64 after its repairs
     - 0
     - 2.19
   * - R11
     - 16ba275
     - GDS, whole sign-off with the figures recorded, views
     - +0.249
     - 0
     - +0.107
     - 80 tracks at global route, 43 after its repairs
     - 0
     - 2.20
   * - Q1
     - 1.0's RTL, synthesis-inferred clock gates (not kept)
     - GDS, power and timing groups
     - +0.156
     - 0
     - +0.098
     - 63 after its repairs
     -
     -
   * - Q2
     - 556dd78, correlator window
     - GDS, power and timing groups
     - +0.176
     - 0
     - +0.082
     - 88 tracks at global route, 54 after its repairs
     -
     -
   * - Q3
     - 325e4ab, Q2 with the filter and lane gates
     - GDS, power and timing groups
     - +0.243
     - 0
     - +0.104
     - 44 after its repairs
     -
     -
   * - R13
     - 830a25d, Q3 with the frozen pins of 1.0
     - GDS, whole sign-off with the figures recorded, views
     - +0.233
     - 0
     - +0.102
     - 42 tracks at global route, 26 after its repairs
     - 0
     - 2.24
   * - R12
     - 1588c5c, clean checkout
     - GDS, ``make signoff``, ``make views``
     - +0.249
     - 0
     - +0.107
     - 80 tracks at global route, 43 after its repairs
     - 0
     - 2.20
   * - R14
     - dee3700, clean checkout
     - GDS, ``make signoff``, ``make views``
     - +0.233
     - 0
     - +0.102
     - 42 tracks at global route, 26 after its repairs
     - 0
     - 2.24

S1, first synthesis at full size
--------------------------------

Six lanes synthesized to 119,298 cells, of which 20,428 are registers, in
1.96 mm2 of cells. A lane takes about 13,000 cells. Five lanes come nearest
the planned 105,000 cells, so ``LANES`` was set to 5. The synthesis estimate
missed the clock by 0.41 ns, on the 512-lag metric's normalization and the
CORDIC's final angle sum::

    Note: [FLOW-040] 119298 cells, 20428 of them registers, area 2856288.5;
    the clock of 6.25 ns is missed by 0.41 ns, by an estimate of the layout

P1, first placement
-------------------

With ideal clocks the worst slack was -0.64 ns, and the first ten paths were
the ring's read mux and SRAM capture flops. With the SRAM clock pins modelled
1.1 ns early the capture flops met, and three groups still failed::

    -0.64  49  u_ring.u_buffer.entry       eight-bank read mux after capture
    -0.26   4  u_wifi_det.u_cordic.angle_high  sum of 16 step angles
    -0.18   5  u_wifi_det.u_path128.product_qq 12x12 product in one stage

The ring's select fanned out to 48 bits of eight banks across the ring's
1,213 by 615 um. The fix registers a first mux level per bank pair in its
channel with a one-hot select, and the central buffer grew from five to six
beats to keep one beat a cycle. The CORDIC now adds its step angles stage by
stage, and the Wi-Fi products take two stages (``wifi_det`` moved from 11 to
12 cycles after the pins, limit 14).

P3, placement after the cuts
----------------------------

At five lanes and with the cuts, 109,044 cells and 18,827 registers
synthesized in 1.80 mm2. The die is 2,740.32 by 1,829.52 um for 63% at
placement, and the placer reported 62.6%. With the SRAM lead modelled, the
worst slack is -0.15 ns and the total -0.22 ns, both on the 512-lag window
sum, inside the 5% bar (-0.31 ns). With ideal clocks the worst slack is
-0.51 ns, on the SRAM capture flops that the lead serves.

.. list-table::
   :header-rows: 1

   * - measure
     - P1
     - P3
   * - worst slack, lead (ns)
     - -0.64
     - -0.15
   * - total negative slack, lead (ns)
     - -15.75
     - -0.22
   * - failing endpoints, lead
     - 81
     - 2

R1, first route
---------------

The clock tree step, with the flow's useful skew on the capture flops in
place of the plan's SRAM branch, left -0.083 ns after repair, on an SRAM read
into ``u_ring.captured``. The aclk root needed 16 buffers to reach the clk
tree's mean arrival (2.295 ns against 2.330 ns). Global route then overflowed
by 2,831 tracks on 1,275 gcell edges, tightest near (1526, 1296) um at the
west mouth of the ring's channels, and repair there read -1.394 ns on the
ring's SRAM capture flops. Detailed routing still finished with no violation
and no antenna fault in 7 minutes 20 seconds for clock tree, global and
detailed routing together.

Sign-off's layout and timing groups on R1 (the CI's ``layout-check``) read
-0.84 ns on 69 SRAM read paths into ``u_ring.captured`` and -0.32 ns on six
``wifi_rp_data`` outputs. The hold-buffer check read 2.40% of cell area.

R2, SRAM clock branch and the first whole sign-off
--------------------------------------------------

The twelve SRAM clock pins now hang on their own branch, 1.07 to 1.10 ns
ahead of the mean register arrival at the slow corner and 0.41 to 0.51 ns at
the fast one. After the tree's repair the worst setup slack went from
-0.083 to +0.085 ns and hold repair from 676 to 206 buffers. Global route
still overflowed by 2,603 tracks at the west mouth of the ring's channels,
where the ring's first mux level had been placed south of the ring. Detailed
routing ended clean, and the layout went through fill and GDS to a whole
sign-off (excerpt in ``signoff_r2.txt``). DRC, LVS, IR drop (0.05%), power
(224 mW), gate simulation, equivalence, antenna and routing passed. It
failed on four groups:

- crossings: synthesis had factored the reset bypass so that the raw
  ``aresetn`` stayed wired into the functional reset. The bypass became a
  mux cell kept through repair.
- rtl: the offset delay registers, declared ``[15:1]`` in an array, were
  paired one bit apart. They are now indexed from zero.
- electrical: 21 slew and 18 capacitance pins over, on the capture flops'
  long nets to the first mux level.
- slack: -0.62 ns from the first mux level into the central buffer and
  -0.30 ns on ``wifi_rp_data``.

R3, replay port regions
-----------------------

The replay ports' registers and the gates that feed only them now stand in
regions at their pins. Moving the output flops alone had broken their D
paths from ``rp_ready`` (-1.24 ns at placement, run dropped); the regions
leave the long wire on the full-cycle path into the skid register. An
attempt to also move the ring's first mux level between its capture flops
was dropped: its select nets, buffered before the move, then read -0.67 ns
at placement. With the reset mux and the cuts, 106,746 cells synthesized in
1.78 mm2 of cells, and placement met timing (+0.076 ns before the port
regions, +0.021 ns with them, SRAM lead modelled).

.. list-table::
   :header-rows: 1

   * - measure
     - R2
     - R3
   * - worst setup, slow (ns)
     - -0.62
     - -0.55
   * - failing setup endpoints
     - 28
     - 90
   * - ``wifi_rp_data`` output slack (ns)
     - -0.30
     - met
   * - slew and capacitance pins over
     - 39
     - 6
   * - crossings, rtl
     - fail
     - pass
   * - global route overflow (tracks)
     - 2,603
     - 1,877
   * - hold buffers (% of cell area)
     - not measured
     - 2.35

The whole sign-off on R3 (excerpt in ``signoff_r3.txt``) passed 26 checks,
among them crossings, rtl, equivalence, gate simulation, DRC, LVS, IR drop
(0.10%) and power (221 mW), and failed slack, clocks and electrical. Its
figures are recorded in ``signoff.csv``. R3's misses stand in
``signoff/pending``. The worst is the SRAM read into
capture flops that end up to 500 um south of their macro pins, where the
wire eats the clock lead. The own checks on R3 passed for approved cells
(netlist and GDS), clock insertion (2.54 ns worst at the slow corner), the
four-state reset simulation on the final netlist, the scan shift through all
16 chains and the floorplan, and failed for the hold-buffer share.

R4, make signoff from a clean checkout
--------------------------------------

``make signoff`` on a fresh clone of commit ad8621b rebuilt the layout of R3
(the memory branch's gate copy now has its supplies connected) and gave
SIGNOFF OPEN: 27 checks passed, record within 2% of ``signoff.csv``, and
slack, clocks and electrical stayed open with the same figures as R3, each
under its pending row. The own checks passed for approved cells on the final
netlist and GDS, the four-state reset simulation on RTL and final netlist,
the floorplan and the scan shift through all 16 chains, and failed the
hold-buffer share at 2.35%, which stopped the target before the clock
insertion check (2.54 ns at the slow corner in R3).

X1, capture flops at their pins and a first ECO
-----------------------------------------------

R3's capture flops that ended up to 500 um from their SRAM pins sat behind
inverter pairs that the timing-driven placement had put on their nets, and
``macro_flops.tcl`` followed only buffers. It now follows inverter pairs
too: 608 flops moved to the memory pins, 760 buffers and inverters removed,
and after legalization every ring capture flop lies within 38 um of its pin
(R3: 37 of 384 over 100 um, up to 688 um). With the flops in place, hold
repair at global route fell from 4,631 to 601 buffers, and the hold-buffer
share from 2.35% to 0.42%. The reset ports got their input buffers, and
repair keeps 20% below Liberty's slew and capacitance limits.

The whole sign-off passed the electrical and clock checks that R3 failed,
and failed setup by -0.41 ns on three paths from the ring's one-hot select
``captured_select[5]`` through a weak and-or gate of the first mux level into
``pair_word[2]``: the and-or gate sat in the channel and drove the wire to
its register by the central buffer. The first ECO, working from the flow's
own extraction, had read +0.19 ns on that path. The approved-cell check
found 23 ``sg13g2_buf_1`` and one ``sg13g2_inv_1``, which that ECO had used
since it did not apply the approved list.

X2, first mux level in its channel
----------------------------------

Holding each pair's 48 registers and their gates in a region over the middle
of the pair's channel, with three rows left free along each bank for the
capture flops, placed them there (placement -0.10 ns, SRAM lead modelled,
on the Wi-Fi metric), but global routing overflowed by 11,265 tracks, most in
the channels, and the run was stopped there.

R5, ECO from the sign-off extraction
------------------------------------

The ECO now reads the parasitics that the sign-off command writes for the
routed layout at each corner. Its input read -0.460 ns of setup, +0.062 ns
of hold and 12 slew and 17 capacitance misses; it resized and added cells
(563 cells new, changed or moved, 1,087 nets routed again) and detailed
routing ended with no violation (``build/flow/logs/5_eco.log``; the lines
are in the tools folder's log excerpts, run R5).

The whole sign-off with ``--record`` gave SIGNOFF PASS, 28 checks passed
(excerpt in ``signoff_r5.txt``): setup +0.006 ns, hold +0.069 ns, no slew or
capacitance miss, clock pins 77 ps worst at the typical corner, IR drop
0.12%, power 220 mW, DRC, LVS and routing clean. The locked limits were not
compared in that working copy. The own checks passed: approved cells on the
final and routed netlists and the GDS, floorplan (62.3% at placement),
hold buffers 0.42%, clock insertion 2.145 to 2.281 ns (clk) and 2.262 to
2.276 ns (aclk) at the slow corner, the four-state reset simulation on RTL
and final netlist, and the scan shift through all 16 chains. The mutant
draw caught 27 of 30 and 20 of 20; of its three survivors, mutant 23 is
caught since B1.

B1, bench with the test-mode run
--------------------------------

``make bench`` on commit 4b6a16e ran the sign-off's lock, design, bench,
coverage and mutants groups with the new ``test=testmode`` run: 16 of 16
bench runs passed, coverage stayed at 99.7% of lines and 97.7% of branches,
and the mutant draw caught 28 of 30 of the whole design (93.3%, limit 85%)
and 20 of 20 of the control logic. Mutant 23, which survived in R5, is
caught; mutants 11 and 15 survive and are listed in
``doc/design_review.rst``.

R6, make signoff from a clean checkout
--------------------------------------

``make signoff`` on a fresh clone of commit 9fbfe60, with the locked limits
beside it, rebuilt the layout of R5 from synthesis to GDS and gave SIGNOFF
PASS: 30 checks passed, the lock among them, and every figure within its
tolerance of ``signoff.csv`` (record 19 of 19). All own checks passed with
the figures of R5, and the target ended with status 0 after 39 minutes on
four flow threads while another build ran beside it. Excerpt in
``signoff_r6.txt``.

R7, make signoff from a clean checkout with the test-mode run
-------------------------------------------------------------

``make signoff`` on a fresh clone of commit c53e665, which adds the
``test=testmode`` bench run and the hand-off views to R6's tree, gave SIGNOFF
PASS again: 30 checks passed, bench 16 of 16 runs, the lock and record 19 of
19 among them, with R5's layout figures. Every own check passed and the
target exited 0 after 36 minutes. Excerpt in ``signoff_r7.txt``.

G1 to G3, global routing without overflow
-----------------------------------------

R5's layout, rebuilt at commit cdefd6b with four flow threads, reproduced
R5's figures exactly (3,282 tracks in the last round of global routing,
ECO input -0.460 ns, sign-off setup +0.006 ns and hold +0.069 ns). After the
global route step's repairs, 2,348 tracks on 1,111 gcell edges were still over
the adjusted capacity, 925 of them horizontal (Metal3 and Metal5) and 1,423
upright (Metal2 and Metal4), by ``build/flow/logs/5_1_grt.log`` (lines in
the tools folder's log excerpts, R5 rebuilt).

The congestion report after the repairs put 750 tracks in the first 200 um
of the ring's lower channel behind its west mouth, 520 in the 20 um column
gap, 390 in the 10 um die margin east of the ring, 150 west of the ring's
lower banks and 350 at the mouths of the Wi-Fi lines' channels and in the
margin beside them. The route guides hold no Metal2 or Metal4 wire over any
bank, so the gap and the margin are the ring's only north-south passages.
The grid's Metal5 straps lie over the macros only and cross none of these
edges. The nets that cross the overflowed edges, by class:

.. list-table::
   :header-rows: 1

   * - nets
     - all edges
     - column gap
     - east margin, ring
     - lower channel mouth
   * - memory outputs to capture flops
     - 34
     -
     - 1
     - 21
   * - capture flop to first mux level
     - 269
     - 91
     - 49
     - 82
   * - first mux level to pair word, pair word to central buffer
     - 105
     - 7
     -
     - 59
   * - write data (ring and Wi-Fi lines)
     - 371
     - 53
     - 11
     - 70
   * - addresses, enables and selects
     - 166
     - 9
     -
     - 90
   * - clock
     - 88
     - 9
     - 7
     - 16
   * - scan data and scan enable
     - 100
     - 11
     - 6
     - 19
   * - ties at the memory pins
     - 128
     - 9
     - 6
     - 44
   * - Wi-Fi datapath and other logic
     - 663
     - 6
     - 1
     - 30

The cause was the first read mux level. Its gates for the two eastern pairs
stood south of the ring by their registers (medians at y = 1,145 and
1,136 um, under the ring's south edge at 1,190.7 um), so all 2 x 48 bits of
each of those pairs ran through the gap or the margin, and the write data
followed from its registers south-west of the ring. A 60 um channel gave
22 tracks on a 7.2 um gcell edge, about 180 at a mouth, for up to 240 wires.
At global route the setup slack was -1.57 ns, on a write-data net to bank 3
that the congestion had detoured (3.54 ns of slew at the pin).

G1 moved each first mux gate between its two capture flops after global
placement (184 of 192 gates). The overflow rose to 4,464 tracks: the pair
words of the western pairs now also took the gap (964 tracks there), and the
Wi-Fi channel mouths, untouched, rose from 146 to 970 tracks as the router
gave way elsewhere. G2 added an 80 um column gap under a placement blockage
and reached 4,049 tracks: the gap was still about 65 tracks short at the
lower banks, where about 300 wires pass, and each Wi-Fi channel carried
about 240 wires on about 180 tracks. G3 widened the gap to 120 um and every
channel to 90 um, the floorplan check's limit. Its first run left 162
tracks, but rounding to the rows made the 128 Wi-Fi channel 92.9 um, and the
floorplan check failed. The lower macro of each pair is now rounded up, every
channel is 89.12 um, and the run below is that layout. Its first ECO left
hold at +0.053 ns, on the scan-in path ``scan_in[1]`` into chain 1, under
R5's +0.069 ns on ``scan_in[14]``, so the ECO now pads hold to 0.07 ns.

.. list-table::
   :header-rows: 1

   * - measure
     - R5, rebuilt at cdefd6b
     - G3, f29504f
   * - overflow, last round of global routing (tracks)
     - 3,282
     - 343
   * - overflow after the global route step's repairs (tracks, gcell edges)
     - 2,348 on 1,111
     - 253 on 212
   * - setup at global route, flow's report (ns)
     - -1.57
     - met, +0.25 worst
   * - hold at global route, flow's report (ns)
     - 0.00
     - +0.10
   * - setup, sign-off, slow corner (ns)
     - +0.006
     - +0.264 (+0.292 with the ECO's hold at 0.02 ns)
   * - hold, sign-off, fast corner (ns)
     - +0.069
     - +0.100 (+0.053 with the ECO's hold at 0.02 ns)
   * - hold buffers, final (cells, share of cell area)
     - 1,009, 0.42%
     - 1,901, 0.79% (1,125, 0.47% with the ECO's hold at 0.02 ns)
   * - utilization at placement, floorplan check
     - 62.3%
     - 62.2%
   * - router violations, first pass and last
     - 5,171 and 0
     - 846 and 0
   * - detailed routing (s)
     - 42
     - 15
   * - ECO: cells changed, nets routed again
     - 563, 1,087
     - 810, 1,492 (34, 65 with the ECO's hold at 0.02 ns)
   * - ``make final`` from the floorplan (min)
     - 12.8
     - 10.6 with the ECO's hold at 0.02 ns, then 1.8 for the ECO and final
       again

Sign-off's slack and electrical groups passed on both (``make route-def``,
then ``signoff run signoff/pdet.toml -D layout=build/flow/route --only
slack,electrical``). The worst setup path moved from ``wifi_rp_ptr[28]`` to
``wifi_rp_ready`` into the Wi-Fi port's ``rp_data``. The floorplan check and
the hold-buffer check passed on G3. Every run used four flow threads, and
the R5 rebuild shared the machine with G3's runs.

.. image:: congestion_r5.png
   :width: 320
   :alt: gcell edges over capacity after global routing, R5 rebuilt

.. image:: congestion_g3.png
   :width: 320
   :alt: gcell edges over capacity after global routing, G3

The pictures come from ``make congestion-picture``, which marks every gcell
edge of the congestion report after the global route step's repairs. G3 still
overflows, all upright and with free tracks left: 159 tracks where the
column gap opens south of the ring, on the pair words (115 nets) and the
write data, 51 in the east margin beside the lower eastern banks, and 36 in
the margin beside the 128 lag line, whose write-data registers the placer
put north of it. What remains is set by the rows of the central buffer
under the gap's south end and by the 10 um margin, not by the channels. The
eight first mux gates with another structure, and the scan chains and scan
enable tree, which are built before the capture flops and gates move, were
left as they were. The whole sign-off, DRC, LVS, antennas and the
equivalence check were not run on G3, and the README's figures and placement
picture still show R5.

G4 and G5, the rest of the overflow at global route
---------------------------------------------------

Main at 527b80b, with the tone veto, rebuilt with four flow threads, left
362 tracks on 259 gcell edges over the adjusted capacity after the global
route step's repairs, all upright: 263 in the column gap, 51 in the die margin
beside the lower eastern banks, 37 in the margin beside the 128 lag line and
11 elsewhere. Setup at global route was +0.36 ns (``build/flow/logs/5_1_grt.log``;
lines in the tools folder's log excerpts, run R8).

Every overflowed edge of the gap lay between y = 1,094 and 1,246 um, beside
the lower banks. The congestion report gave a gap gcell 19 upright tracks,
but only 5 to 17 where a TopMetal1 strap crossed it (x = 2,035, 2,065 and
2,095 um). The gap still had rows, and the core grid joined their rails to
every strap through a via stack 6 um wide, although no cell may stand there.
The stacks took about 50 of the gap's 320 upright tracks at every height, and
the gap was about 13 tracks short at each height. Both margins had their full
27 tracks and carried 29 to 31 wires.

The nets over the overflowed edges, each traced through buffers and inverters
to its driver and loads, in the rebuilt main:

.. list-table::
   :header-rows: 1

   * - nets
     - column gap
     - margin, lower banks
     - margin, 128 lag line
     - elsewhere
   * - capture flop outputs
     - 46
     - 11
     - 8
     - 26
   * - first mux level to pair word
     - 95
     - 3
     -
     - 4
   * - pair word to central buffer
     - 39
     -
     -
     - 1
   * - write data
     - 27
     -
     - 18
     - 31
   * - addresses, enables, ties and read data at the memory pins
     - 4
     -
     -
     - 4
   * - clock
     - 10
     - 2
     -
     - 4
   * - Wi-Fi datapath
     - 16
     - 9
     - 5
     - 22
   * - other logic
     - 54
     - 5
     -
     - 52
   * - all
     - 291
     - 30
     - 31
     - 144
   * - of these, crossing only for a scan link
     - 88
     - 19
     - 4
     - 22

A net crosses only for a scan link when its scan load lies more than 60 um
from its driver in y and all its other loads lie within 60 um. The scan
chains were stitched after the first global placement, before the capture
flops and the first mux level moved into the channels, so each moved flop
kept neighbours south of the ring.

G4 cut the rows under the column gap (``rows.tcl`` cuts every row that a
placement blockage of its own covers) and placed the ring and the Wi-Fi lines
10 um back from the core's east edge, so that the east passage is about 20 um
wide. The gap then overflowed only at its south end (51 tracks, y = 1,109 to
1,137 um), where its wires met the rows of the central buffer. The east
passage had 53 tracks and drew more wires: 38 tracks over beside the lower
banks, 70 beside the 128 lag line. There, 7 of 59 nets crossed only for a scan
link, against 75 of 288 in the gap and 36 of 59 beside the lower banks.

G5 added a placement blockage 30 um deep south of the gap, 30 um wider than
the gap on each side, and stitched the scan chains again after the capture
flops and the first mux level move. Its first run (549b11c) left 70 tracks,
but the second stitching had joined six ``scan_out`` ports straight to flops,
past their port buffers, and sign-off's electrical group failed
(``port_buffers``). The stitching now starts at the ``scan_in`` buffer and
ends at the ``scan_out`` buffer (e1e7ce5), and the figures below are that
layout. The gap and the passage beside the lower banks are clear. What is
left is 53 tracks on 18 edges in the passage beside the 128 lag line and 18
single tracks, 6 of them at the west ends of the ring's lower banks and the
rest under straps in the core. Beside the lag line, 29 of the 58 nets are the
write data of the 128 lines, 21 are capture flop outputs and none crosses
only for a scan link. The write-data registers stand north of the lag line
next to the gates that also read them, so moving a register to the pin side
would only move the crossing to its input. That move was not tried.

.. list-table::
   :header-rows: 1

   * - measure
     - G3, f29504f
     - main, 527b80b
     - G4, 787d338
     - G5, e1e7ce5
   * - overflow, last round of global routing (tracks)
     - 343
     - 500
     - 239
     - 109
   * - overflow after the step's repairs (tracks, gcell edges)
     - 253 on 212
     - 362 on 259
     - 172 on 85
     - 71 on 36
   * - of which column gap, lower banks, 128 lag line, elsewhere
     - 159, 51, 36, 7
     - 263, 51, 37, 11
     - 51, 38, 70, 13
     - 0, 0, 53, 18
   * - setup at global route, flow's report (ns)
     - +0.25
     - +0.36
     - +0.23
     - +0.25
   * - hold at global route, flow's report (ns)
     - +0.10
     - +0.02
     - +0.08
     - +0.10
   * - hold buffers inserted at global route
     -
     - 456
     - 76
     - 167
   * - setup, sign-off, slow corner (ns)
     - +0.264
     -
     -
     - +0.108
   * - hold, sign-off, fast corner (ns)
     - +0.100
     -
     -
     - +0.093
   * - hold buffers, final (cells, share of cell area)
     - 1,901, 0.79%
     -
     -
     - 1,701, 0.70%
   * - utilization at placement, floorplan check
     - 62.2%
     -
     -
     - 62.3%
   * - router violations, first pass and last
     - 846 and 0
     -
     -
     - 934 and 0
   * - ECO: cells changed, nets routed again
     - 810, 1,492
     -
     -
     - 1,067, 1,941

Sign-off's slack and electrical groups passed on G5 (``make final``, then
``signoff run signoff/pdet.toml -D layout=build/flow/final --only
slack,electrical``). The worst setup path is the one that was worst on G3,
``wifi_rp_ready`` into the Wi-Fi port's ``rp_data``, now at +0.108 ns against
+0.264 ns; this loss was not traced further. The ECO read -0.186 ns at its
input and padded hold with 1,065 buffers. The floorplan check and the
hold-buffer check passed. G4 was not taken past global route. The whole
sign-off, DRC, LVS, antennas, the equivalence check and the bench were not
run on G5.

.. image:: congestion_g5.png
   :width: 320
   :alt: gcell edges over capacity after global routing, G5

B2 and B3, bench on the changed RTL
-----------------------------------

The bench now has twelve runs with the new ones: ``test=center`` (case
``wifi_center``, preambles on channel 7 at the programmed veto threshold,
with and without an offset, each checked to raise ``wifi_det`` once) and
``test=multi`` (case ``ble_multi``, 32 two-packet and 32 three-packet BLE
trials, with the false ``wifi_ltf`` and ``wifi_det`` counted against the
specification's figure). Room was made by running the second replay seed
inside ``test=replay`` and by joining ``test=arbiter`` and ``test=axi`` into
one run. All twelve runs take about 4 to 5 s of simulation.

B2 (sign-off design, bench, coverage and mutants on 2e96bac) gave lines
99.7%, branches 97.7%, mutants 29 of 30 and 20 of 20. Mutant 11, a bit of
lane 2's sine magnitude, survived, and a formal comparison of the mutated
lane (``make mutant-proof``) showed that it changes ``hit``. The case
``lane_enable`` now tests every lane at its peak correlation and at one
above it on two packets, and B3 (49f557f) caught all 30 and 20 of 20. The
false ``wifi_ltf`` count of ``test=multi`` is 0 of 64 trials.

The count preset run (``make count-wrap``) found the lanes reporting BLE
hits 16 samples late after the 2^32 wrap, which 105e2a9 fixed. The run
fails on the RTL before that commit, on B1's surviving mutant 15 and on a
window test made non-modular, each made in a scratch copy.

R8, the changed RTL on floorplan G3
-----------------------------------

The first whole sign-off of the changed RTL, on the G3 floorplan, failed
only the electrical group on the port buffer of ``rst_n``: timing repair
had rebuffered the port net and moved the synchronizer's input back onto
the pin. The reset port net and its buffer are now kept untouched after
insertion (02f8876), and R8 then gave SIGNOFF PASS with setup +0.214 ns and
hold +0.106 ns, 362 tracks of global-route overflow after repairs and
0.70% hold buffers (``signoff_r8.txt``).

R9 and R10, the final layout
----------------------------

R9 is the G5 floorplan on the changed RTL, in the working build, with a
whole sign-off that recorded its figures (``signoff_r9.txt``): SIGNOFF PASS,
setup +0.108 ns, hold +0.093 ns, 217.7 mW, IR drop 0.066%, hold buffers
0.70%, every own check passing and the views within 4.3 ps of flat timing.
R10 is ``make signoff`` from a clean checkout of 101e162 beside the lock. It
rebuilt the same layout in 1,910 s and gave SIGNOFF PASS with 30 checks
passed, the lock and the record (21 of 21) among them, and every own check
passed. The figures equal R9's.

The 20 worst setup endpoints at the slow corner and the 20 worst hold
endpoints at the fast corner of the functional mode, from the sign-off's
timing tables (``make worst-paths``, full list with shift mode in
``worst_paths_r9.txt``):

::

    setup, slow corner
    paths  worst ns   best ns  from -> to
        9     0.108     0.173  wifi_rp_ready -> u_ring.u_wifi_port.rp_data[*]/D
        5     0.150     0.208  g_lane[*].u_lane.u_cic.comb_first/Q -> g_lane[*].u_lane.u_cic.comb_work[*]/D
        1     0.153     0.153  g_lane[*].u_lane.u_correlator.rotation_step[*]/Q -> g_lane[*].u_lane.u_correlator.sum[*]/D
        1     0.174     0.174  g_lane[*].u_lane.u_correlator.rotation_step[*]/Q -> g_lane[*].u_lane.u_correlator.partial[*]/D
        1     0.176     0.176  g_lane[*].u_lane.u_fir.step[*]/Q -> g_lane[*].u_lane.u_fir.pair[*]/D
        1     0.189     0.189  g_lane[*].u_lane.u_discriminator.iteration[*]/Q -> g_lane[*].u_lane.u_discriminator.x[*]/D
        2     0.209     0.215  g_lane[*].u_lane.u_fir.tap[*]/Q -> g_lane[*].u_lane.u_fir.pair[*]/D

    hold, fast corner
    paths  worst ns   best ns  from -> to
       15     0.093     0.111  axi_wdata[*] -> u_axi_regs.write_data[*]/D
        2     0.104     0.105  axi_wstrb[*] -> u_axi_regs.write_strobe[*]/D
        3     0.104     0.111  axi_araddr[*] -> u_axi_regs.read_address[*]/D

No group has less than 30 ps of slack. The tightest setup group is the
Wi-Fi replay output, whose ready input has 2.0 ns inside the block and
drives the load enable of 48 output flops; it lost 0.16 ns between G3 and
G5 without a traced cause, and a registered ready, which the interface
does not allow, or a duplicated enable tree would buy margin. The hold
groups are register-port inputs with no minimum outside delay, padded by
the ECO to its 0.07 ns margin.

The release bars (``signoff run signoff/pdet.toml --release`` on R10's
build) gave SIGNOFF PASS with 30 checks passed, and ``make views`` on the same
build passed its view checks at every corner in 279 s.

A clean run of ``.ci/run`` on e55913b, which has the build inputs of
101e162, failed at the project's own equivalence check of the routed netlist
(``make equiv``), which ended undecided after 58 s of search, on four
registers of the RTL without a partner in the netlist (lines in the tools
folder's log excerpts, CI at e55913b).

The four registers are bits 1:0 of the tone veto's ``size`` of each lag,
which only the compare with 4 ``WIFI_VETO`` reads, so synthesis removed them.
Claims that let registers differ (settled, reset, replace) ran out of their
480 s budget. The sign-off's equiv and rtl groups prove the netlists equal
to the RTL. The check stays in CI, and its undecided result is listed in
``signoff/pending``.

E1 to E5, a decided proof of the routed netlist
-----------------------------------------------

The RTL now keeps only floor(\|V\|/4) of each tone veto size, the one part
its compare reads (1f6bd8f), and the specification and model say so
(3c0018e). The layout rebuilt on that RTL proved equal to it register by
register in 57 s (E1). A proof that cannot fail shows little, so a scratch
copy of the routed netlist had one gate changed, a ``nand2`` that feeds a
mixer register of lane 2 made an ``and2``. The proof ended undecided again
(E2), on two kinds of register without a partner: the netlist's gate
``u_wifi_det.u_clock_gate.u_cell``, and four bits 35 of the RTL's partial
square registers, on which no port rests (lines in the tools folder's log
excerpts, E2).

Bit 35 of each partial square register in the Wi-Fi lag paths holds bit 11
of h squared, which is never set and which the square's 23-bit sum drops,
so synthesis removed it. The RTL now keeps 11 bits of that part (016ce89),
with the same function. The clock gate without a partner was the layout's
copy of the Wi-Fi detector's gate at the head of the memories' early clock
branch. The memories now have a gate of their own in the RTL (0fbcd4a),
which the layout moves to the branch head instead of copying it
(ce77a9c). With one gate of lane 4's FIR changed in the new routed
netlist, the proof was still undecided (E4): the data pin of
``g_lane[4].u_lane.u_fir.pair[0]`` differed, with registers that no name
pairs (lines in the tools folder's log excerpts, E4).

The reference written from the RTL names its registers by cell numbers, so
all 18,843 registers had been paired by their behaviour, and a difference
leaves the pairing in doubt. Synthesis now also writes its word-level
reading of the RTL with the netlist's register names (d85bdfc). Against it
the registers pair by name, and the same changed netlist fails with a
counterexample in 70 s (E5): one point differs, the data pin of
``g_lane[4].u_lane.u_fir.pair[0]``, and the changed gate ``_089313_`` is
named as the cell whose change can mend it (lines in the tools folder's log
excerpts, E5).

The report gives the register values under which the reference's data pin
is 1 and the netlist's 0. ``make equiv`` now runs both proofs, the one by
name first, and CI runs it on the routed netlist with nothing listed in
``signoff/pending``. On the unchanged routed netlists of X3 and R11 both
passed, in 78 s and 81 s, and in 89 s and 87 s. The changed netlist was made by::

    sed -E '0,/^ sg13g2_nand2_1 (\S+) \(\.Y\(/s//\ sg13g2_and2_1 \1 (.X(/' build/flow/route.v > route_one_gate.v

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - reference
     - verdict
   * - E1
     - routed, RTL of 3c0018e
     - written from the RTL
     - equal, 57 s
   * - E2
     - E1's with one gate changed
     - written from the RTL
     - undecided, registers without a partner (bit 35, gate copy)
   * - E3
     - E2's, reference of 016ce89
     - written from the RTL
     - undecided, the gate copy alone
   * - E4
     - routed, RTL of 0fbcd4a, one gate changed
     - written from the RTL
     - undecided, registers that no name pairs
   * - E5
     - E4's
     - synthesis's word-level reading, netlist's names
     - differs (exit 1), with a counterexample, 70 s

X3 and R11, the layout of release 1.0.1
---------------------------------------

X3 was the G5 floorplan, with the same settings and outline, on the RTL of
0fbcd4a and the memory branch of ce77a9c. Its whole sign-off passed (29
checks), but its pin table differed from that of release 1.0: the io placer
chooses positions within each edge window anew for each netlist, and it had
moved ``wifi_req`` from y = 711.06 to 1,092.42 um, among others. X3 was not
kept. The pins are now placed from ``flow/pin_placement.tcl``, the positions
of a rebuild of 101e162 (16ba275), and the placed pins of the new netlist
equal those of 1.0 in position, layer and shape.

R11 is that layout, in the working build, with a whole sign-off that recorded
its figures (``signoff_r11.txt``): SIGNOFF PASS with 29 checks passed, and
every own check and view check passing.

.. list-table::
   :header-rows: 1

   * - figure
     - R9, release 1.0
     - R11
   * - setup, slow corner
     - +0.108 ns
     - +0.249 ns
   * - hold, fast corner
     - +0.093 ns
     - +0.107 ns
   * - power on the workload
     - 217.7 mW
     - 216.6 mW
   * - static drop, VSS and VDD
     - 0.066%, 0.049%
     - 0.090%, 0.065%
   * - global-route overflow after its repairs
     - 71 tracks on 36 edges
     - 43 tracks on 25 edges
   * - hold buffers
     - 0.70% (1,701)
     - 0.70% (1,677)
   * - clock insertion, slow corner
     - 2.258 to 2.386 ns
     - 2.317 to 2.484 ns
   * - clock pin slew, typical corner
     - 64 ps
     - 65 ps
   * - synthesized cells
     - 106,925
     - 106,981
   * - lines, branches, mutants
     - 99.7%, 97.7%, 30 of 30, 20 of 20
     - 99.7%, 97.7%, 30 of 30, 20 of 20

The worst setup group is now a lane's frequency register into its mixer
phase (+0.249 ns), with the Wi-Fi replay output next (+0.251 ns); the worst
hold group is again ``axi_wdata`` into the register port (+0.107 ns)
(``worst_paths_r11.txt``). With one gate changed, the routed netlist of R11
failed the proof by name in 19 s with the counterexample at the same FIR
register as E5.

R12 is ``make signoff`` from a clean checkout of 1588c5c, release 1.0.1,
beside the lock. It rebuilt R11's layout, with the same figures, and gave
SIGNOFF PASS with 30 checks passed, the lock (with the locked testbench) and
the record among them, and every own check passed; the target took 2,310 s.
``make views`` on its build then passed its checks at every corner. A clean run of ``.ci/run`` on 1588c5c, with an empty home folder,
passed in 2,130 s while R12 ran beside it, with both proofs of the routed
netlist decided in 80 s each.

Q1 to Q3 and R13, power on the workload (release 1.1)
-----------------------------------------------------

Release 1.1 asks for at most 195 mW on the workload, 10% below release 1.0,
with every other target of 1.0 held. The power table of R11 (the sign-off's
per-instance power, read by ``flow/scripts/power_table.py``) put 107 mW in
18,843 scan flops and 36 mW in the clock tree. Two causes stood out:

- The five correlators' windows (3,175 flops) rotated once around between
  soft samples, so that four ring ends could be read by fixed wires. Their
  gated clock ran on 33 of every 40 cycles, with every bit moving: 21.9 mW,
  6.9 uW a flop.
- 4,985 flops held their value through a load-enable multiplexer while
  taking every clock edge: 32.7 mW, 6.6 uW a flop. In the lanes, the
  filter's results and the sample indexes load once in 40 cycles.

Q1 left the RTL as it was and let synthesis turn load enables into clock
gates of 4 to 8 flops (``sg13g2_slgcp_1``, test enable on ``scan_en``), with
registers that load on most cycles left as multiplexers. It first gated only
1,650 bits, because the reset bypass mux carried the reset pins' path
exception onto nearly every synchronous reset. A synthesis-only constraint
that timed the reset pins as inputs gave 350 gates over 2,558 flops.
The sign-off's power group read 205.7 mW, 12 mW short of the goal.
The register port's enables kept their multiplexers, since they read a reset
of the other clock domain. Synthesis also writes no word-level reading of
the RTL beside inferred gates (the tools folder's log excerpts, Q1), so the
proof by name of release 1.0.1 could not run. Q1 was not kept.

Q2 changed the correlator: the window shifts only when a soft sample
arrives, behind a gate of its own, and each of the 32 steps reads its four
entries through 32:1 multiplexers, registered one step ahead (556dd78; the
specification's section "Correlator and hit" states the rule). A throwaway
bench drove the old and new correlator side by side for about 5 million
cycles with each of three seeds, in the simulator and in Verilator, with
sample spacings from 33 to 120 cycles, clears at any cycle and the access
address and threshold rewritten mid-sum: no cycle differed in ``hit``.
Variants with one read position or one weight group wrong, or a stale entry,
were caught. The window flops fell from 21.9 to 1.2 mW and the clock tree
from 37.2 to 32.9 mW, for 192.5 mW.

Q3 added clock gates in the RTL for the filter's results (three a lane) and
the lane's instant and soft indexes (two a lane), each opened by the
existing load condition or by clear (bffad89, 9e4b45d). A throwaway
Verilator bench ran the old and new filter and lane for 2 million cycles
with clears, resets and enable changes, and no gated register or output
differed; with clear left out of two enables it failed from cycle 4,544.
Q3 read 185.1 mW. Q1 to Q3 still had the io placer's pins of their own.

R13 is Q3 on release 1.0.1 with the pins frozen at 1.0's positions, in the
working build of the 1.1 branch, with a whole sign-off that recorded its
figures (``signoff_r13.txt``): SIGNOFF PASS with 29 checks passed, the power goal among them, and every
own check and view check passing.

.. list-table::
   :header-rows: 1

   * - figure
     - R11, release 1.0.1
     - R13, release 1.1
   * - power on the workload, typical corner
     - 216.6 mW
     - 185.5 mW
   * - setup, slow corner
     - +0.249 ns
     - +0.233 ns
   * - hold, fast corner
     - +0.107 ns
     - +0.102 ns
   * - static drop, VSS and VDD
     - 0.090%, 0.065%
     - 0.118%, 0.054%
   * - global-route overflow after its repairs
     - 43 tracks on 25 edges
     - 26 tracks on 20 edges
   * - hold buffers
     - 0.70% (1,677)
     - 0.68% (1,679 cells)
   * - clock insertion, slow corner
     - 2.317 to 2.484 ns
     - 2.348 to 2.507 ns
   * - clock pin slew, typical corner
     - 65 ps
     - 69 ps
   * - synthesized cells, registers
     - 106,981, 18,843
     - 109,503, 18,943
   * - synthesized cell area
     - 2,669,595 um2
     - 2,696,425 um2
   * - placed cell area (sign-off), utilization at placement
     - 2,203,609 um2, 62.3%
     - 2,240,519 um2, 63.0%
   * - clock gates, all instantiated in the RTL
     - 37
     - 62
   * - flops with a load-enable multiplexer
     - 4,985
     - 4,205
   * - lines, branches, mutants
     - 99.7%, 97.7%, 30 of 30, 20 of 20
     - 99.7%, 97.7%, mutants 100% and control 100%

The worst setup group is ``wifi_rp_ready`` into the Wi-Fi replay output (+0.233 ns, 14 endpoints); the worst hold group is
``axi_wdata`` into the register port (+0.102 ns) (``worst_paths_r13.txt``).

The power of R11 and R13 by part, by unit and by the register groups whose
power fell most, from the two runs' per-instance tables
(``flow/scripts/power_table.py``; the five lanes are summed):

.. include:: power_r11_r13.rst

R14 is ``make signoff`` from a clean checkout of dee3700, release 1.1, beside
the lock. It rebuilt R13's layout with the same figures and gave SIGNOFF PASS
with 30 checks passed, the power goal (185.45 mW), the lock and the record
among them, and every own check passed; the target took 2,313 s, and
``make views`` on its build passed its checks at every corner. A clean run
of ``.ci/run`` on dee3700, with an empty home folder, passed in 2,108 s while
R14 ran beside it, with both proofs of the routed netlist decided in 77 s
and 81 s.
