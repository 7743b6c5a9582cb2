pdet release notes
==================

Release 2.1
-----------

Release 2.1 of the ``pdet`` block is commit 5da75cf. It repairs two faults at
the ports of release 2.0.1 and is laid out again on release 2.0's outline, with
release 2.0's pins and straps. The ports, registers, clocks and budgets are
unchanged, and so are the bench's figures. Every mask and every timing view
is new, and the abstract keeps the outline and the pins.

Changes
~~~~~~~

- A lane reported a hit while only ``aresetn`` was low. The reset replaces
  the lane's threshold and access address with 0 at once, and the lane ran
  two more ``clk`` cycles before its clear, so a soft sample with
  S >= 0 > S[m-1] then raised a hit. The lane's compare now takes the
  configuration's own enable, which the reset clears at the same edge. The
  Wi-Fi detector has the same order, but its plateau lengths reset to 0,
  which no count matches (*pdet design review*, row N9).
- A replay started in the last cycle of a grant ran on after a one-cycle
  loss of the grant, because the accept cycle's grant was never read. A
  start now needs the grant of its accept cycle too, from a copy of the
  grant register that each replay port keeps (row N10).
- The bench's ``resets`` and ``replay`` entries add the runs
  ``lane_areset`` (1,440 ``aresetn`` resets at every phase of the
  decimation instants) and ``replay_gap`` (40 starts in the last four
  cycles of a grant). Both failed on the RTL of release 2.0.1 (run B5).
- West of the ring the 60 um strip without cells now runs past the lower
  channel's mouth to 60 um above bank 4's corner, and a strip of 8 um keeps
  cells, and so the TopMetal1 strap's via stacks, out from under the strap
  beside the ring up to 30 um from the north edge. Without them the new
  netlist left one track of global-route overflow in that column (*pdet
  floorplan and clocking*, Channels and passages).
- The clock insertion check reads the sign-off extraction at each corner
  and fails without it. It had timed the clock trees on placement
  estimates.
- *pdet interface* states the running window check's timing, the replay's
  start latencies, the owner of an error around a new start, the beats of a
  replay from an odd pointer, ``wifi_det_time`` at a disable, the handover
  of the switch, the writes near either reset, and the ``aclk`` edge that
  captures an event. *pdet integration notes* give the skew that the SoC may
  leave between ``aclk`` and ``clk``.

Masks
~~~~~

Every mask changes. The outline, the signal pins and the supply straps are
release 2.0's.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - verdict
   * - B5
     - ``signoff run signoff/pdet.toml --only design,bench`` with release
       2.1's bench on the RTL of release 2.0.1
     - bench 14 of 16, the runs ``resets+lane_areset`` (20 of 1,440
       resets) and ``replay+replay_gap`` (4 of 40 cases) failed
   * - R33
     - whole sign-off of ``signoff/pdet.toml`` with the figures recorded, on
       the release's layout, with every own check, then ``make views``
     - SIGNOFF PASS, 29 checks passed, 13 goals; every own check passed;
       the views passed, within 3.2 ps
   * - R34
     - ``signoff run signoff/pdet.toml --release`` on R33's layout at 5da75cf
     - SIGNOFF PASS, 30 checks passed, the record among them (25 items),
       nothing open
   * - R35
     - ``make signoff`` from a clean checkout of 5da75cf, then ``make views``
     - SIGNOFF PASS, 30 checks passed, the lock and the record among them,
       13 goals; every own check passed, the clock insertion check on the
       sign-off extraction at every corner (3,178 s); R33's final DEF rebuilt
       byte for byte; the views passed, within 3.2 ps, and equal R33's but
       for the dates in the SPEF and GDS
   * - CI
     - ``.ci/run`` on clean checkouts of efcdeba, which holds the release's
       layout scripts and RTL, and of 5da75cf, with an empty home folder
     - passed in 1,579 s alone on efcdeba and in 2,168 s on 5da75cf beside
       R34, both proofs decided (72 s and 78 s, 69 s and 75 s)

Figures
~~~~~~~

`Figures by release`_ gives every target of R33 beside the earlier
releases, and the run record of R33 gives the trials of the layout.

Open
~~~~

- The column of gcells beside the ring's west side keeps no routing margin:
  with the new netlist six of seven trials left one to four tracks over in
  it, and R33 ends with none.
- The ``aclk`` tree ends about 0.2 ns after the late mean of ``clk`` at the
  slow corner (0.1 ns at release 2.0), which the paths between the domains
  absorb.
- The items of release 2.0 below stay open.

Release 2.0.1
-------------

Release 2.0.1 of the ``pdet`` block is commit 3011908, a correction of
release 2.0's sign-off configuration and records. The layout, the netlist,
the RTL, the pins and every view are those of release 2.0 byte for byte, and
the SoC needs no new view.

Changes
~~~~~~~

- The block's sign-off configuration holds a goal of at most 4,360,000 um2
  on the die area, in the part that the block's configuration and the
  metal-only fix's configuration both include. The locked limit of
  4,958,832 um2 stays beside it.
- The README, these notes, the floorplan manual, the design review (rows N1
  and N8) and the run record say that R27 to R29 held the locked limit and
  12 goals, and that R30 is the first run whose sign-off holds the goal of
  4,360,000 um2.
- The synthesized cell count is the record's, 109,546, in place of the
  summary line's rounded 1.0955e+05.
- ``make congestion-picture`` draws the share of each gcell's tracks taken
  at the end of global routing, in the worse direction, with a scale, the
  macros and the edges over capacity. The maps of R27 and of trial G20 are in
  the run record.
- The run record gives the cause of release 2.0's larger clock tree: the
  tree builder's default clustering on the denser east half, with no setting
  sized for release 1.5's outline. A recovery would save 474 cells and no
  measurable power, so it is not taken.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - verdict
   * - R30
     - whole sign-off of ``signoff/pdet.toml`` with the figures recorded, on
       release 2.0's layout rebuilt from the release scripts, with every own
       check
     - SIGNOFF PASS, 29 checks passed, 13 goals among them the die area at
       most 4,360,000 um2; final DEF byte for byte that of R27; every own
       check passed
   * - R31
     - ``signoff run signoff/pdet.toml --release`` on R30's layout at 3011908
     - SIGNOFF PASS, 30 checks passed, the record among them (25 items),
       nothing open
   * - R32
     - ``make signoff`` from a clean checkout of 3011908, then ``make views``
     - SIGNOFF PASS, 30 checks passed, the lock and the record among them,
       13 goals; every own check passed (2,517 s); R27's final DEF rebuilt
       byte for byte; the views passed, within 4.0 ps, and equal release
       2.0's but for the dates in the SPEF and GDS
   * - CI
     - ``.ci/run`` on clean checkouts of 3011908 and 0de0cfe, with an empty
       home folder
     - passed in 1,859 s beside R31 and in 1,642 s alone on 0de0cfe, which
       changes only records; both proofs decided (76 s and 76 s, 83 s and
       85 s)

Release 2.0
-----------

Release 2.0 of the ``pdet`` block is commit f75f3cc, a cost-down
derivative of every mask, made from release 1.5 (commit d858977). The RTL,
the bench and the cases, the ports, the registers, the clocks and every
target of release 1.5 are kept, on an outline 12.1% smaller: 2,556.96 x
1,704.78 um (4,359,054 um2) in place of 2,727.36 x 1,818.18 um. It is a new
footprint, so the pins move along their edges and the SoC takes a new
abstract (*pdet integration notes*, Footprint).

Changes
~~~~~~~

- The outline is derived from release 1.5's placed layout, as the largest
  3:2 rectangle on the site and row grid within 4,360,000 um2.
  Cells and macros fill 72.5% of the core at placement, against 63.9%. The
  macros, channels, column gap, east passage, port regions, spare grid and
  scan order follow from it by query, as before (*pdet floorplan and
  clocking*, Outline).
- Each pin keeps its edge, layer, group and order along the edge of release
  1.0's placement and is placed in its window of the new outline
  (``pins.tcl``). ``make check-pins`` holds the pins to the new pin table
  and to release 1.0's edges, layers and order.
- The TopMetal1 straps stand 15 um either side of the ring's west edge, so
  that no strap's via stacks fall at the lower channel's west mouth.
- The routed layout's ECO pads hold only at the endpoints that miss its
  margin. At release 1.5 it padded 911 endpoints with 1,050 buffers where 8
  missed. Hold buffers fall from 0.73% to 0.25% of the cell area.
- ``make cell-area`` gives a layout's cell area by kind, and fails on a cell
  that no rule names.
- The overflow check reads a clean incremental route, which prints nothing,
  as clear. The floorplan check takes its utilization target from the
  settings and prints the rows' fill over the core and west of the macros.
- These notes said at release 2.0 that the block's sign-off configuration
  held a goal of at most 4,360,000 um2 on the die area. It did not: R27 to
  R29 held the locked limit of release 1.5's outline (4,958,832 um2) and 12
  goals. The die met 4,360,000 um2 by its figure. Release 2.0.1 adds the
  goal.

Masks
~~~~~

Every mask changes, and so do the outline, the signal pins' positions and
the supply straps. The pins keep their edges, layers and order.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - verdict
   * - R27
     - whole sign-off of ``signoff/pdet.toml`` with the figures recorded, on
       the release's layout, with every own check
     - SIGNOFF PASS, 29 checks passed; every own check passed
   * - R28
     - ``signoff run signoff/pdet.toml --release`` on R27's layout, with
       R27's record
     - SIGNOFF PASS, 30 checks passed, the record among them, nothing open
   * - R29
     - ``make signoff`` from a clean checkout of f75f3cc, then ``make views``
     - SIGNOFF PASS, 30 checks passed, the lock and the record among them;
       every own check passed (2,319 s); R27's final DEF rebuilt byte for
       byte; the views passed
   * - CI
     - ``.ci/run`` on clean checkouts of 18caf6c and f75f3cc, with an empty
       home folder
     - passed in 1,406 s beside R27 and in 1,578 s beside R28, both proofs
       decided (86 s and 97 s, 73 s and 71 s); 1,427 s alone on 7335e77

Figures
~~~~~~~

`Figures by release`_ gives every target of R27 beside the earlier
releases, and the run record of R27 compares the layout with release 1.5's.

Open
~~~~

- An outline for 76% (2,500.32 x 1,666.98 um) left one or two tracks of
  global-route overflow at the ring's lower west mouth with either strap
  setting of the plan (trials G20, G22), so the outline stays at its area
  goal.
- The requirements' 63% starting utilization at RTL freeze is not that of
  release 2.0, which its own plan sets at about 75% (design review, row N1).
- The worst hold paths are scan hops from spare flops into gated flops.
- With bit 1 clear a frame too weak for ``wifi_det`` raises no
  ``wifi_ltf`` (row L2). The pipeline depth that a write reaches (11
  samples at the pins in the bench) is not pinned by a test (row Q5).
- The spares' reach rests on the flow's wire estimate (row M5).
- No STIL reader was run, and count-wrap is outside the mutant check.

Rebuilding release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is rebuilt from its own commit: ``git checkout d858977`` and
``make signoff`` give its layout on the outline of 2,727.36 x 1,818.18 um
with release 1.0's pin positions (run R26 rebuilt R24's final DEF byte for
byte). Release 2.0's scripts place the pins by rule on whatever outline
``flow/design.mk`` gives, so they do not rebuild release 1.5's footprint.

Release 1.5
-----------

Release 1.5 of the ``pdet`` block is commit d858977, a revision of every
mask, made from release 1.4 (commit f03aa93). It takes ``WIFI_CTRL`` bit 1 into the RTL,
testbench, model and cases, tests the open cases of that bit, adds spare
cells inside the memory blocks and takes the global-route overflow from 11
tracks to 1. The outline, the pins and their order, the ports, the registers
and every target of release 1.4 are kept.

Changes
~~~~~~~

- The patches of release 1.4 are applied to ``rtl/``, ``tb/``, ``model/``
  and ``tests/cases/``, and ``eco/`` is empty. The folded RTL and bench are
  byte for byte the copies that release 1.4's ``make eco-source`` made, and
  the routed netlist of release 1.4's ECO was proved equal to the folded RTL
  by name and against the reference (run E7). Release 1.4's goals
  (``bench_weak_ltf_alone`` 52, ``bench_false_ltf_window`` 0) are in the
  block's configuration.
- ``axi_bresp[0]`` and ``axi_rresp[0]`` are constant 0, from a tie cell
  through the port buffer, in place of two flops that only ever held 0.
- New bench tests: ``+test=ltf_edge`` (the edge at which a write of bit 1
  or of ``WIFI_PLATEAU.LTF`` acts, with the stream running),
  ``+test=ltf_lengths`` (one pulse per plateau at lengths 0, 1, 2046 and
  2047, and a long field beyond the window with the bit set and clear) and
  ``+test=ltf_sweep`` (tone pairs and bursts after a frame with the bit
  set, against the model). Each was seen to fail on a changed case and on a
  mutant (*pdet design review*, rows Q2 and Q5 to Q10). The new goals
  ``bench_tone_ltf_alone`` (0) and ``bench_after_ltf_alone`` (71) hold their
  figures.
- The ECO stage keeps its general parts for the next metal-only fix: spare
  search by query, the rewiring, repeaters, incremental routing of the
  changed nets and the record of used spares. The fix is a Tcl script in
  ``eco/``. Release 1.4's fix, written as such a script, gave its routed
  database byte for byte. ``eco_points.py``, which served only bit 1, is
  gone.
- Spare cells: 15 channel clusters of one cell per kind stand in the SRAM
  channels, within reach of each other, and grid clusters hold three flops
  in place of four. ``make check-spares`` judges every row, by route around
  the macros, for every kind (*pdet floorplan and clocking*, Spare cells).
- Global routing: via stacks of at most two cut columns, the east passage
  beside the Wi-Fi lines free of cells, the 128 lag line 8 um further back,
  and no cells beside the ring's south-west bank or at the 128 lag line's
  north-west corner (*pdet floorplan and clocking*, Channels and passages,
  and Layers and power). ``make check-overflow`` reads the global route.

Masks
~~~~~

Every mask changes. The supply straps, which are the block's supply pins,
keep their positions, and so do the signal pins.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - verdict
   * - R24
     - whole sign-off of ``signoff/pdet.toml`` with the figures recorded, on
       the release's layout, with every own check and ``make views``
     - SIGNOFF PASS, 29 checks passed; every own check passed but the
       overflow check, whose miss is listed; the views passed
   * - R25
     - ``signoff run signoff/pdet.toml --release`` on R24's layout, with
       R24's record
     - SIGNOFF PASS, 30 checks passed, the record among them
   * - R26
     - ``make signoff`` from a clean checkout of d858977, then ``make views``
     - SIGNOFF PASS, 30 checks passed, the lock and the record among them;
       every own check passed, the overflow check through its line in
       ``signoff/pending`` (2,655 s); R24's final DEF rebuilt byte for byte
   * - CI
     - ``.ci/run`` on clean checkouts of 7b5214d and d858977
     - passed in 1,728 s beside R24 and in 1,740 s beside R26, both proofs
       decided (74 s and 75 s, 93 s and 99 s)

Figures
~~~~~~~

`Figures by release`_ gives every target of R24 beside the earlier
releases.

Open
~~~~

- Global routing ends with 1 track of overflow on 1 gcell edge (listed in
  ``signoff/pending``).
- With bit 1 clear a frame too weak for ``wifi_det`` raises no
  ``wifi_ltf`` (row L2). The pipeline depth that a write reaches (11
  samples at the pins in the bench) is not pinned by a test (row Q5).
- The spares' reach rests on the flow's wire estimate (row M5).
- No STIL reader was run, and count-wrap is outside the mutant check.

Release 1.4
-----------

Release 1.4 of the ``pdet`` block is commit f03aa93, a metal-only change of
release 1.3 (commit 397df58). It adds ``WIFI_CTRL`` bit 1, which lets
``wifi_ltf`` rise from a long training field alone, outside the window of
``wifi_det`` (*pdet specification*, section Qualification and plateaus). With
the bit set, frames whose short field is too weak for ``wifi_det`` are
reported again (*pdet design review*, row L2), at the cost of the window's
protection against simultaneous BLE packets. Clear, the bit keeps release
1.3's rule. The fix is made from 1.3's spare cells: the base masks of 1.3
are reused, and only Metal1 to Metal5 and the vias between them change.

Changes
~~~~~~~

- ``eco/ltf_alone_rtl.patch`` adds the bit to the register port and to the
  long-field qualification. ``eco/ltf_alone_test.patch`` makes the model
  honour the bit, generates four cases (weak frames at 14 and 16 rms, the
  35 false-``wifi_ltf`` trials, write and reset probes) and adds the bench's
  ``+test=ltf_alone``, which joins the ``false_ltf+multi`` run. It also sets
  the bench's register mask of ``WIFI_CTRL`` to 0x3. The RTL, bench and
  cases of 1.3 stay as they are, and ``make`` applies the patches to a copy.
- ``make eco-final`` rebuilds 1.3's final database exactly, finds the points
  to mend by what they compute (``flow/scripts/eco_points.py``), rewires
  seven spare cells by query (``flow/scripts/eco_spares.tcl``), routes the
  21 nets whose pins changed, and writes the final layout and GDS in
  ``build/eco/flow`` with no repair step. No cell is added, removed, moved or
  resized.
- ``signoff/pdet_eco.toml``: the locked limits, the power goal, ``[frozen]``
  against 1.3's final DEF (ports, base layers with the fill, clock tree,
  pins, pin order and outline kept, layers above Metal5 held), goals of 0
  on ``cells_added``, ``cells_removed`` and ``cells_resized``, and the new
  test's figures.
- ``make check-spares`` reads the ECO's record of used spares and judges
  the stock left of each used kind against the reach. ``make check-pins``
  measures a port buffer from its pin on the port net (24.6 um worst,
  bound 30 um).
- The equivalence copy keeps the used spares and names the used spare
  flop after its register.

Masks
~~~~~

The change touches the masks of Metal1, Via1, Metal2, Via2, Metal3, Via3,
Metal4, Via4 and Metal5, on 21 nets: 10 nets on Metal1 and Via1, 21 on
Metal2, Via2 and Metal3, 12 on Via3 and Metal4, and 8 on Via4 and Metal5.
Every other layer, TopVia1, TopMetal1, TopVia2 and TopMetal2 included, is
release 1.3's (``[frozen]``, run R22).

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - cluster
     - function
   * - ``spare_x4y1_2``
     - ``sg13g2_sdfrbpq_1`` on ``aclk``
     - x4y1
     - the bit, in scan chain 15
   * - ``spare_x4y1_31``
     - ``sg13g2_mux2_1``
     - x4y1
     - hold unless written
   * - ``spare_x4y1_38``
     - ``sg13g2_nor2b_1``
     - x4y1
     - synchronous reset
   * - ``spare_x4y1_33``
     - ``sg13g2_and2_1``
     - x4y1
     - read decode of 0x008
   * - ``spare_x4y1_39``
     - ``sg13g2_a21o_1``
     - x4y1
     - read data bit 1
   * - ``spare_x4y2_43``
     - ``sg13g2_buf_4``
     - x4y2
     - repeater of the bit toward the Wi-Fi detector
   * - ``spare_x5y2_36``
     - ``sg13g2_or2_1``
     - x5y2
     - window open or bit

The longest patch net is the bit's own, 327.7 um of wire from the flop to
its scan successor, the mux, the read gate and the repeater 272 um away. The
repeater's output runs 253.9 um of wire to the ``or2_1``, so neither part
exceeds the reach of 330 um. The nearest spare flops on ``aclk`` stand
138 um from the register port, so the rerouted nets that grew most are the
write select (2.7 to 229.4 um) and the read data of bit 1 (39.0 to
246.0 um). Both keep over 2 ns of setup slack.

.. image:: ../runs/eco_die_r22.png
   :width: 480
   :alt: routed pdet of release 1.4 from its GDS, Metal2 to Metal4, the twelve SRAMs outlined and the seven used spare cells and the wires of the 21 rerouted nets marked in dark blue

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - verdict
   * - R22
     - whole sign-off of ``signoff/pdet_eco.toml`` with the figures recorded,
       on the ECO's layout, with every own check and ``make views``
     - SIGNOFF PASS, 30 checks passed, ``[frozen]`` and the goals among them;
       every own check passed; the views passed
   * - R23
     - ``make signoff`` from a clean checkout of f03aa93, then ``make views``
     - SIGNOFF PASS, 31 checks passed, the lock and the record among them;
       every own check passed (2,985 s, most of it in the gate simulation of
       the bit's test on the final netlist); the final DEFs of release 1.3
       and of the ECO rebuilt byte for byte; the views passed at every corner
   * - CI
     - ``.ci/run`` on a clean checkout of f03aa93
     - passed in 2,343 s, with both proofs of the ECO's routed netlist
       decided (96 s and 90 s)

Figures
~~~~~~~

`Figures by release`_ gives every target of R22 beside the earlier
releases. The patch's own endpoints have this slack:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup, slow corner
     - hold, fast corner
   * - the bit
     - 2.175 ns
     - 0.446 ns
   * - ``wifi_ltf``
     - 2.423 ns
     - 0.324 ns
   * - ``axi_rdata[1]``
     - 6.700 ns
     - 0.352 ns

Open
~~~~

- The release's bench, unchanged, fails its register test on 1.4 (run B4,
  2 errors, ``make eco-locked-bench``, listed in ``signoff/pending``). Its
  model of ``WIFI_CTRL`` holds bit 1 at 0, so a write that sets the new bit
  reads back wrong, and a block with the new bit cannot pass it. Its other
  15 runs pass, on the patched RTL and in gate simulation of the ECO's
  netlists. The patched bench, with a register mask of 0x3, passes
  everywhere.
- Stated but not tested: the edge at which a write of the bit first acts
  (the bench checks per sample), one pulse for a saturated plateau, a long
  field length more than 630 above the short one, and the tone pairs with
  the bit set (design review, Q5 to Q10).
- The items of release 1.3 stay open.

Release 1.3
-----------

Release 1.3 of the ``pdet`` block is commit 397df58, a revision of every
mask, made from release 1.2 (commit cc1f4fa). It prepares the block for
metal-only fixes and mends the hand-off views. The outline, the pins and
their order, and every target of release 1.2 are kept.

Changes
~~~~~~~

- The long-field window of release 1.2 is in ``rtl/wifi_det.sv``, the bench's
  ``test=false_ltf`` in ``tb/pdet_tb.sv`` and the case ``ble_false_ltf`` in
  ``tests/cases``, as the patches of 1.2 made them; the bench runs it as
  ``+test=false_ltf+multi``, and ``bench_false_ltf`` stays a goal at most 0.
  ``eco/`` holds no patch, so ``make signoff``, ``make views`` and ``make ci``
  take the block's own layout. The ECO stage and its scripts stay for the
  next change.
- 56 clusters of spare cells, each of four scan flops, 39 gates and their
  ties, take 41,963 um2, 1.8% of the cell area, so that a later logic fix
  can change the metal masks only. They stand on a grid derived from a patch
  net's reach of 330 um at the slow corner (*pdet floorplan and clocking*,
  Spare cells), and ``make check-spares`` holds the layout to that section.
- Every data port's buffer stands at its pin, held there, and each clock
  port drives a root buffer at its pin once the tree is built (Port
  buffers), so that the Liberty views agree with flat timing when the SoC's
  driving cell is on both sides. ``make check-pins`` holds the pins to the
  pin table and the frozen positions, and bounds each buffer at 30 um from
  its pin.
- ``make views`` judges the comparison with the constraints' driving cell on
  both sides, by each arc's slack, within 10 ps or 2%.
- The Wi-Fi lines stand 20 um from the core's east edge, 10 um further, and
  the spare clusters keep clear of the memories' mouths. Together these took
  global-route overflow from 49 tracks on the folded RTL to 11.
- The reset port buffers are now ``dont_touch`` in fact; the name lookup of
  the earlier script missed them.
- The equivalence proofs leave the spare cells out of their copy of the
  netlist.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - verdict
   * - R19
     - whole sign-off of the release's layout with the figures recorded,
       with every own check and ``make views``
     - SIGNOFF PASS, 29 checks passed; every own check passed; the views
       passed, with the comparison against the driving cell judged
   * - R20
     - ``make signoff`` from a clean checkout of 397df58, then ``make views``
     - SIGNOFF PASS, 30 checks passed, the lock and the record among them;
       the same final DEF as R19 rebuilt; every own check passed; the views
       passed
   * - CI
     - ``.ci/run`` on a clean checkout of 397df58
     - passed in 1,530 s

Figures
~~~~~~~

`Figures by release`_ gives every target of R19 beside the earlier
releases. These figures are the release's own, beside R15 of release 1.2:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (R15)
     - release 1.3 (R19)
   * - cell area (sign-off), placed cells
     - 2,242,894 um2
     - 2,274,071 um2, 128,327 cells
   * - port buffers, farthest from its pin
     - not bounded
     - 28.6 um (``wifi_rp_ptr[9]``)

Open
~~~~

- Global routing ends with 11 tracks of overflow on 11 gcell edges, at the
  south-west corner and west edge of the ring and under the grid's via
  stacks; detailed routing clears them (run R19 of the run records).
- The memory blocks' rows (SRAM channels and passages) lie up to 912 um from
  a spare cluster and are not bound by the reach; a fix there needs two
  patch nets and a spare buffer, or a base-layer change. A fix the size of
  release 1.2's change takes five clusters, the fifth 439 um away at the
  median and 818 um at worst, beyond the reach.
- The items of release 1.2 stay open, but for the proof of its ECO against
  release 1.1's RTL, which no longer applies.

Release 1.2
-----------

Release 1.2 of the ``pdet`` block is commit cc1f4fa. It removes the false
``wifi_ltf`` that three or four simultaneous BLE packets could raise (*pdet
design review*, row W1): ``wifi_ltf`` now comes only within 2,560 accepted
samples after a ``wifi_det`` (*pdet specification*, section Qualification and
plateaus). The change is a functional ECO on the routed and signed-off
database of release 1.1, so the closure of 1.1 is kept: the outline, pins,
pin order and placement of 1.1, and its clock tree but for the new flops.
Release 1.1 had no spare cells, so the ECO adds cells in free sites and is
not metal-only.

Changes
~~~~~~~

- ``eco/wifi_ltf_window.patch`` adds the window to the Wi-Fi detector: 12
  flops and their count. ``eco/false_ltf_test.patch`` adds the case
  ``ble_false_ltf`` and the bench's ``test=false_ltf``. The RTL, bench and
  cases of 1.1 stay as they are, and ``make`` applies the patches to a copy
  in ``build/eco/src``.
- ``make eco-final`` synthesizes the patched RTL with the release's script,
  copies the cones of the 13 changed registers into 1.1's routed database
  (``flow/scripts/eco_cones.py``, ``flow/scripts/eco_patch.tcl``), runs
  the release's timing repair on the sign-off's extraction of the result and
  writes the final layout in ``build/eco/flow``.
- ``signoff/pdet_eco.toml`` signs it off with the locked limits, the power
  goal of 195 mW, a ``[frozen]`` table against 1.1's layout, and goals on the
  false long-field figure (at most 0) and on ``cells_added`` (at most twice
  the 173 cells of the changed cones). The common part of both
  configurations is ``signoff/pdet.common.toml``.
- ``make signoff`` and ``make views`` work on the ECO's layout; ``make
  signoff-base`` signs off release 1.1. CI runs the ECO and proves its
  netlist against the patched RTL, and shows that it differs from 1.1's.
- The specification, the interface and the integration notes state the
  window; the design review records the review of it (rows L1 to L5).

Figures of the ECO
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - false ``wifi_ltf``, model, 2,048 trials each of two, three and four
       packets
     - 0, 0 and 0 (0, 9 and 10 at release 1.1)
   * - false ``wifi_ltf``, ``test=false_ltf``, 35 trials
     - 0 on the patched RTL and on the ECO's netlists (19 on 1.1's RTL)
   * - changed cones in synthesis
     - 161 cells and 12 flops, 37 register inputs
   * - ``cells_added``, ``cells_removed``, ``cells_resized``
     - 187, 18, 2 (goal: at most 346 added)
   * - ``cells_moved``, ``nets_rerouted``
     - 1 (listed, by the timing repair), 326
   * - equivalence of the routed netlist
     - equal to the patched RTL by both proofs; against 1.1's RTL the proof
       stops on the 12 new flops, which have no partner

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - verdict
   * - R15
     - whole sign-off of ``signoff/pdet_eco.toml`` with the figures recorded,
       on the working build, with every own check (``make eco-checks``), both
       proofs and ``make views``
     - SIGNOFF PASS, 30 checks passed, ``[frozen]`` and the goals among them;
       every own check passed; both proofs passed
   * - R16
     - ``make signoff`` from a clean checkout of cf859a5 beside the lock
     - SIGNOFF PASS, 31 checks passed; the clock insertion check failed, as
       it ran before the checks folder existed (mended in cc1f4fa)
   * - R17
     - ``make signoff`` from a clean checkout of cc1f4fa beside the lock, then
       ``make views``
     - SIGNOFF PASS, 31 checks passed, ``[frozen]``, the goals, the lock and
       the record among them; every own check passed (2,436 s); the views and
       their checks passed
   * - CI
     - ``.ci/run`` on clean checkouts of cf859a5 and cc1f4fa with an empty
       home folder and the lock beside it
     - passed in 2,667 s and 2,353 s, with both proofs of the ECO's netlist
       and the proof against 1.1's RTL that must not pass

`Figures by release`_ gives every target of R15 beside the other releases.

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

- A frame whose short field is too weak for ``wifi_det`` no longer raises
  ``wifi_ltf`` from its long field alone: below 18 rms in the model's frame
  sweep (design review, row L2).
- The items of 1.1 stay open.

Release 1.1
-----------

Release 1.1 of the ``pdet`` block is commit dee3700. It lowers its power on the workload to
185.5 mW at the typical corner (run R13), from 217.7 mW at release 1.0
and 216.6 mW at 1.0.1, below the goal of 195 mW that ``signoff/pdet.toml``
now holds. The outline, pins, port budgets, testbench and workload are those
of 1.0.1, and every target of 1.0 still holds.

Changes
~~~~~~~

- The BLE correlator's window shifts only when a soft sample arrives, and
  its partial sum reads four entries a cycle through multiplexers (556dd78).
  Before, the window rotated on 33 of every 40 cycles to bring its entries to
  fixed wires. The specification's section "Correlator and hit" states the
  rule, and the lane gives one soft sample every 40 cycles, where at least 33
  are needed.
- The channel filter's results and the lane's instant and soft indexes,
  which load once in 40 cycles, sit behind clock gates of their own in the
  RTL, opened by their load condition or by clear (bffad89, 9e4b45d).
- The block has 62 clock gates, every one instantiated in the RTL with
  ``scan_en`` on its test enable, so every gate is open in shift mode; in
  capture they follow their enables.
- ``signoff/pdet.toml`` holds the power goal (fd3098f).

Each of the three RTL changes keeps every output as it was, cycle for cycle,
and lowers the power. Synthesis now gives 109,503 cells, and the outline
stays at the frozen 2,727.36 x 1,818.18 um.

Gates inferred by synthesis were tried (run Q1) and not kept: they saved 12
mW, and with them synthesis writes no word-level reading of the RTL, so the
proof by name of 1.0.1 could not run.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - verdict
   * - R13
     - whole sign-off with the figures recorded, on the working build, with
       every own check and ``make views``
     - SIGNOFF PASS, 29 checks passed, the power goal among them; every own
       check and view check passed
   * - R14
     - ``make signoff`` from a clean checkout of dee3700 beside the lock,
       then ``make views``
     - SIGNOFF PASS, 30 checks passed, the power goal, the lock and the
       record among them; every own check passed (2,313 s); the views and
       their checks passed
   * - CI
     - ``.ci/run`` on a clean checkout of dee3700 with an empty home folder
       and the lock beside it
     - passed in 2,108 s, both proofs of the routed netlist decided (77 s
       and 81 s), while R14 ran on the same machine

R14 rebuilt exactly the layout of R13, so their figures are equal.
`Figures by release`_ gives every target of R13 beside the other releases.

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

The items of 1.0.1 stay open, with the overflow now at 26 tracks on
20 gcell edges.

Release 1.0.1
-------------

Release 1.0.1 of the ``pdet`` block is commit 1588c5c. It closes the one
gate that 1.0 left open:
CI proves the routed netlist equal to the RTL, register by register, and the
proof is decided. Its layout is that of run R11, on the G5 floorplan with the
settings, outline and pins of 1.0, and a clean checkout of the commit
rebuilds it exactly (run R12).

Changes
~~~~~~~

- The tone veto keeps floor(\|V\|/4) of each size, the only part its
  compare with ``WIFI_VETO`` reads (1f6bd8f); the specification and model
  state it (3c0018e).
- The Wi-Fi lag paths keep 11 bits of the high part of each partial square,
  whose bit 11 is never set (016ce89).
- The Wi-Fi lag and window memories have a clock gate of their own, which
  the layout moves to the head of their early clock branch instead of
  copying the detector's gate (0fbcd4a, ce77a9c).
- Synthesis also writes its word-level reading of the RTL with the
  netlist's register names, and ``make equiv`` proves the netlist against it
  and against the reference written from the RTL (d85bdfc). CI runs it on
  the routed netlist, and a netlist with one gate changed fails it with a
  counterexample (runs E1 to E5). ``signoff/pending`` is empty (8fe0a2b).
- Every pin is placed at its position in the layout of 1.0
  (``flow/pin_placement.tcl``, 16ba275). Before, the io placer chose
  positions within each edge window anew for each netlist, and the first
  layout of the new RTL (run X3) had moved pins by up to 380 um.

The three RTL changes change no function. The registers that synthesis
removed, and the gate that the layout copied, had no partner in the
register-by-register proof. The bench, the cases and the workload are those
of 1.0, which the lock now holds.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - verdict
   * - E5, R11
     - ``make equiv`` on a scratch copy of the routed netlist with one gate
       changed
     - differs (exit 1), with a counterexample, in 70 s and 19 s
   * - R11
     - whole sign-off with the figures recorded, on the working build, with
       every own check and ``make views``
     - SIGNOFF PASS, 29 checks passed, every own check and view check passed
   * - R12
     - ``make signoff`` from a clean checkout of 1588c5c beside the lock,
       then ``make views``
     - SIGNOFF PASS, all 30 applicable checks passed, the lock (the locked
       limits with the frozen die area and the locked testbench) and the
       record among them; every own check passed with ``signoff/pending``
       empty (2,310 s); the views and their checks passed (about 290 s)
   * - CI
     - ``.ci/run`` on a clean checkout of 1588c5c with an empty home
       folder and the lock beside it
     - passed in 2,130 s, with both proofs of the routed netlist decided
       (80 s each), while R12 ran on the same machine

`Figures by release`_ gives every target of R11 beside the other releases.

Open at release 1.0.1
~~~~~~~~~~~~~~~~~~~~~

The items of 1.0 below stay open, with the overflow now at 43 tracks on 25
gcell edges, the input-load margin of the timing models now largest at
``rf_q[6]``, and the equivalence item closed.

Release 1.0
-----------

Release 1.0 of the ``pdet`` block is commit 101e162. Its layout is that of run
R9, the frozen outline of 2,727.36 x 1,818.18 um with the G5 floorplan, and
a clean checkout of the commit rebuilds it exactly.

Contents
~~~~~~~~

- RTL of the block, 27 modules, with five BLE lanes, and the self-checking
  testbench with its twelve runs and the count preset run
- the reference model, the generator of the test cases and the cases, and
  the Murphi models of the ring
- constraints for the functional and shift modes, the synthesis, scan,
  floorplan, power grid, placement, clock, routing and ECO scripts
- the sign-off configuration with the locked limits, and the project's own
  checks
- ``make views``: Liberty models, SPEF and constraints for the slow,
  typical and fast corners, the abstract LEF, GDS, the netlist with and
  without supplies, and the scan chains in STIL (*pdet integration notes*)

Changes after the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 8e461d4. Two changes followed it before the
release:

- The Wi-Fi tone veto sums over 512 samples (a685b4c), so that one
  threshold passes preambles on every channel, the band centre included,
  and rejects pairs of BLE tones (*pdet design review*, row S5).
- The BLE lanes count on through the wrap of the sample index (105e2a9). A
  bench run with the count preset below the wrap found them reporting hits
  16 samples late.

Eight changes to the frozen RTL were made up to release 1.1: these two,
three for release 1.0.1 and three for release 1.1. Each is listed with its
reason under its release.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what was run
     - verdict
   * - R9
     - whole sign-off with the figures recorded, on the working build of
       the layout, with every own check and ``make views``
     - SIGNOFF PASS, 29 checks passed, every own check and view check passed
   * - R10
     - ``make signoff`` from a clean checkout of 101e162 beside the lock,
       then ``make views``
     - SIGNOFF PASS, 30 checks passed, the lock and the record among them;
       every own check passed; the views and their checks passed (279 s)
   * - R10
     - ``signoff run signoff/pdet.toml --release`` on that build
     - SIGNOFF PASS, 30 checks passed, with the release bars

The figures of R9 and R10 are equal. `Figures by release`_ gives them for
every target beside the later releases.

Open at release
~~~~~~~~~~~~~~~

The release run found nothing open. After it, a clean run of ``make ci``
on the release's build inputs found the project's own register-by-register
equivalence check of the routed netlist undecided, and it now stands in
``signoff/pending``. The release goes out with these items open, each listed
with its figure:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - why 1.0 goes out with it
   * - false ``wifi_ltf`` with three or four simultaneous BLE packets
       (*pdet design review*, row W1)
     - model: 0 of 2,048 two-packet, 9 of 2,048 three-packet and 10 of
       2,048 four-packet trials; bench: 0 of 64
     - ``wifi_det`` is not affected, and the rate is the specification's
       stated figure. No rule was found that rejects these signals without
       losing a preamble.
   * - global-route overflow
     - 71 tracks on 36 gcell edges, beside the 128 lag line
     - Five attempts took it from 3,282; detailed routing clears it with no
       violation, and the sign-off passes on the routed layout.
   * - the count preset run is outside the sign-off's mutant check
     - ``make count-wrap`` passes and catches run B1's mutant 15
     - The preset names registers inside the design, which the sign-off's
       bench may not do. The run is part of ``make ci`` and ``make signoff``.
   * - input loads in the timing models
     - ``rf_i[2]`` with the constraints' driver: model setup slack 58 ps
       short of flat timing, hold 53 ps over, slow corner
     - A model gives each input one lumped capacitance. The integration notes
       give the margin that the SoC keeps on the ``rf_*`` inputs.
   * - the project's own equivalence check of the routed netlist in CI
     - undecided within its 480 s budget, in the register-by-register claim
       and in two looser claims tried by hand
     - Bits 1:0 of the tone veto's two size registers are read only by a
       compare with 4 ``WIFI_VETO``, so synthesis removes them and they have
       no partner. The sign-off's own equivalence and RTL groups prove the
       synthesized and final netlists equal to the RTL in R9 and R10.
   * - the scan description
     - 16 chains in STIL
     - No STIL reader was run on it; the chains it lists were traced from
       the netlist, and the scan shift simulation flushes every chain.

Figures by release
------------------

The table gives every target at each release, with the two runs that signed
it off and the commit. The first run is the whole sign-off with the figures
recorded, and the second is ``make signoff`` from a clean checkout of the
commit. Global-route overflow is counted after the router's repairs. The run
records hold every run.

Each release rebuilds from its own commit. The ECO of release 1.2 needs the
patches in ``eco/`` and the layout of release 1.1, which its commit builds
first, and the ECO of release 1.4 likewise builds release 1.3's layout first.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 1.0, runs R9 and R10 (101e162)
     - release 1.0.1, runs R11 and R12 (1588c5c)
     - release 1.1, runs R13 and R14 (dee3700)
     - release 1.2, runs R15 and R17 (cc1f4fa)
     - release 1.3, runs R19 and R20 (397df58)
     - release 1.4, runs R22 and R23 (f03aa93)
     - release 1.5, runs R24 and R26 (d858977)
     - release 2.0, runs R27 and R29 (f75f3cc)
     - release 2.1, runs R33 and R35 (5da75cf)
   * - setup, slow corner, 5% OCV, 0.19 ns uncertainty
     - 0 ns at 6.25 ns
     - +0.108 ns (``wifi_rp_ready`` into the Wi-Fi replay output)
     - +0.249 ns (lane frequency register into the mixer phase)
     - +0.233 ns (``wifi_rp_ready`` into the Wi-Fi replay output)
     - +0.232 ns (``wifi_rp_ready`` into the Wi-Fi replay output)
     - +0.243 ns (lane frequency register into the mixer phase)
     - +0.242 ns (the same path)
     - +0.140 ns (``wifi_rp_ready`` into the Wi-Fi replay port)
     - +0.256 ns (a lane's access-address register into its correlator)
     - +0.078 ns (``wifi_rp_ready`` into the Wi-Fi replay output)
   * - hold, fast corner
     - 0 ns
     - +0.093 ns (``axi_wdata`` into the register port)
     - +0.107 ns (``axi_wdata`` into the register port)
     - +0.102 ns (``axi_wdata`` into the register port)
     - +0.102 ns (``axi_wdata`` into the register port)
     - +0.084 ns (a filter accumulator into a scan data pin)
     - +0.084 ns (the same path)
     - +0.098 ns (``axi_wdata`` into the register port)
     - +0.073 ns (a spare flop's scan hop into the Wi-Fi detector)
     - +0.071 ns (a spare flop's scan hop into a lane)
   * - request to grant
     - at most 4 cycles
     - 3
     - 3 (bench workload)
     - 3 (bench workload)
     - 3 (bench workload)
     - 3 (bench workload)
     - 3 (bench workload)
     - 3 (bench workload)
     - 3 (bench workload)
     - 3 (bench workload)
   * - last qualifying sample to ``wifi_det``
     - at most 14 cycles
     - 12
     - 12 (bench workload)
     - 12 (bench workload)
     - 12 (bench workload)
     - 12 (bench workload)
     - 12 (bench workload)
     - 12 (bench workload)
     - 12 (bench workload)
     - 12 (bench workload)
   * - replay rate with ready high
     - at least 2,000 samples per 1,000 cycles
     - 2,000
     - 2,000 (bench workload)
     - 2,000 (bench workload)
     - 2,000 (bench workload)
     - 2,000 (bench workload)
     - 2,000 (bench workload)
     - 2,000 (bench workload)
     - 2,000 (bench workload)
     - 2,000 (bench workload)
   * - coverage and mutants
     - 90% of lines and branches; 85% of all mutants, 70% of control mutants
     - lines 99.7%, branches 97.7%; 30 of 30 and 20 of 20 mutants caught
     - lines 99.7%, branches 97.7%; 30 of 30 and 20 of 20
     - lines 99.7%, branches 97.7%; mutants 100% and control mutants 100% caught
     - lines 99.7%, branches 97.7%; mutants 100% and control mutants 100% caught, on the patched RTL
     - lines 99.7%, branches 97.7%; mutants 100% and control mutants 100% caught
     - lines 99.7%, branches 97.9%; mutants 100% and control mutants 100% caught, on the patched RTL
     - lines 99.7%, branches 98.0%, every mutant and control mutant caught
     - lines 99.7%, branches 98.0%, every mutant and control mutant caught
     - lines 99.7%, branches 98.0%, every mutant and control mutant caught
   * - outline
     - 3:2 at 63% starting utilization, die at most 4,958,832 um2
     - 2,727.36 x 1,818.18 um (4,958,832 um2), 62.3% at placement
     - the same outline, 62.3% at placement
     - the same outline and pins, 63.0% at placement
     - release 1.1's outline, pins and placement (``[frozen]``)
     - the same outline, pins and pin order (``make check-pins``), 63.9% at placement
     - release 1.3's outline, pins, pin order, placement, fill and clock tree (``[frozen]``)
     - the same
     - 2,556.96 x 1,704.78 um, 4,359,054 um2, 72.5% at placement
     - release 2.0's outline and pins, 72.4% at placement
   * - clock insertion delay, on placement estimates up to release 2.0
     - at most 3.0 ns
     - 2.39 ns worst (slow corner)
     - 2.48 ns worst (clk 2.317 to 2.462, aclk 2.472 to 2.484, slow corner)
     - 2.51 ns worst (clk 2.348 to 2.484, aclk 2.497 to 2.507, slow corner)
     - 2.51 ns worst (clk 2.348 to 2.484, aclk 2.497 to 2.507, slow corner)
     - 2.49 ns worst (clk 2.340 to 2.456, aclk 2.453 to 2.488, slow corner)
     - 2.49 ns worst (the same tree)
     - 2.46 ns worst (clk 2.288 to 2.424, aclk 2.451 to 2.462)
     - 2.40 ns worst (clk 2.265 to 2.402, aclk 2.354 to 2.392)
     - 2.54 ns worst (clk 2.235 to 2.448, aclk 2.523 to 2.542), on the sign-off extraction
   * - hold buffers
     - under 2% of cell area
     - 0.70% (1,701 cells)
     - 0.70% (1,677 cells)
     - 0.68% (1,679 cells)
     - 0.68% (1,679 cells)
     - 0.32% (805 cells)
     - 0.32% (805 cells)
     - 0.73% (1,822 cells)
     - 0.25% (604 cells)
     - 0.30% (740 cells)
   * - static IR drop
     - 3% per rail
     - 0.066% (VSS), 0.049% (VDD)
     - 0.090% (VSS), 0.065% (VDD)
     - 0.118% (VSS), 0.054% (VDD)
     - 0.118% (worst rail)
     - 0.091% (VDD), 0.064% (VSS)
     - 0.091% (VDD)
     - 0.222% (VSS)
     - 0.223% (VSS)
     - 0.260% (VDD)
   * - DRC, LVS, antennas, routing
     - clean
     - clean (DRC without the kit's extra rules), 0 router violations
     - clean (DRC without the kit's extra rules), 0 router violations
     - clean (DRC without the kit's extra rules), 0 router violations
     - clean (DRC without the kit's extra rules), 0 router violations
     - clean (DRC without the kit's extra rules), 0 router violations
     - clean (DRC without the kit's extra rules), 0 router violations, no antenna violation on the patch
     - clean, 0 router violations
     - clean, 0 router violations
     - clean, 0 router violations
   * - approved cells
     - no other cell in the netlist or GDS
     - none found
     - none found
     - none found
     - none found
     - none found
     - none found
     - none found
     - none found
     - none found
   * - power on the workload
     -
     - 217.7 mW
     - 216.6 mW
     - **185.5 mW** (goal at most 195 mW)
     - **185.6 mW** (goal at most 195 mW)
     - **188.0 mW** (goal at most 195 mW)
     - **188.0 mW** (goal at most 195 mW)
     - 187.9 mW
     - 188.0 mW
     - 186.8 mW
   * - slew, capacitance, clock slew
     - Liberty's limits, 150 ps at the clock pins
     - none over; clock pins 64 ps worst at the typical corner
     - none over; clock pins 65 ps worst at the typical corner
     - none over; clock pins 69 ps worst at the typical corner
     - none over; clock pins 69 ps worst at the typical corner
     - none over; clock pins 63 ps worst
     - none over; clock pins 63 ps worst
     - none over, clock pins 62 ps worst
     - none over, clock pins 58 ps worst
     - none over, clock pins 66 ps worst
   * - global route overflow
     - none
     - 71 tracks on 36 gcell edges (open)
     - 43 tracks on 25 gcell edges (open)
     - 26 tracks on 20 gcell edges (open)
     - release 1.1's global route; the ECO routes incrementally
     - 11 tracks on 11 gcell edges (open; 49 on the folded RTL before the Wi-Fi lines moved)
     - release 1.3's global route; the ECO routes 21 nets incrementally
     - 1 track on 1 gcell edge (listed)
     - none
     - none
   * - routed netlist equal to the RTL in CI
     - decided, register by register
     - undecided (listed)
     - proved, 89 s and 87 s; a changed gate fails with a counterexample (E5)
     - proved, 74 s and 79 s on R13's routed netlist
     - proved against the patched RTL, 78 s and 81 s; against 1.1's RTL it stops on the 12 new flops
     - proved, 87 s and 83 s, with the spare cells left out of the copy
     - proved against the patched RTL, 94 s and 89 s; against 1.3's RTL it stops on the used spare flop
     - proved, 74 s and 75 s
     - proved, 73 s and 71 s (86 s and 97 s in the first run)
     - proved, 72 s and 78 s (CI at efcdeba)
   * - false ``wifi_ltf`` with simultaneous BLE packets
     - the specification's figure
     - 0 of 32 two-packet and 0 of 32 three-packet bench trials; the model gives 9 of 2,048 three-packet trials (open, *pdet design review*, row W1)
     - the same (bench ``test=multi``)
     - the same (bench ``test=multi``)
     - **0** of 35 bench trials (``test=false_ltf``; 19 at release 1.1), model 0 of 2,048 three- and four-packet trials
     - **0** of 35 bench trials (``test=false_ltf``, now the block's own)
     - **0** of 35 bench trials with ``WIFI_CTRL`` bit 1 clear
       (``bench_false_ltf_window``; 19 with it set, as the model)
     - 0 with bit 1 clear
     - 0 with bit 1 clear
     - 0 with bit 1 clear
   * - ``wifi_ltf`` on 52 weak frames at 14 and 16 rms, ``WIFI_CTRL`` bit 1 set
     - the model's count (52)
     -
     -
     -
     -
     - 30 (no bit)
     - **52** (30 with the bit clear, both the model's counts)
     - 52
     - 52
     - 52
   * - ``cells_added`` of the ECO
     - at most twice the 173 cells of the changed cones
     -
     -
     -
     - 187 (18 removed, 2 resized)
     -
     - **0** (goal at most 0; removed, resized and moved 0)
     - not an ECO
     - not an ECO
     - not an ECO
   * - layout kept by the ECO
     - pins, pin order, outline, placement, clock tree but for new flops
     -
     -
     -
     - kept; 19 cells listed for placement and 14 for the clock tree, each with its reason
     -
     - base layers with fill, clock tree, ports, pins, pin order and outline kept; layers above Metal5 held
     - outline, pins and pin order kept
     - new outline, pins moved along their edges in their order
     - release 2.0's outline, pins and straps, laid out again
   * - spare cells
     - about 1% to 2% of the cell area, every point outside the memories within a patch net's reach
     -
     -
     -
     -
     - 56 clusters, 3,136 cells, 41,963 um2 (1.8%), farthest point 298 um
       of 330 (``make check-spares``)
     - 7 used (clusters x4y1, x4y2, x5y2), 3,129 left; each used kind's stock
       left within 284 um of every point (``or2_1`` the farthest)
     - 56 grid and 15 channel clusters, 42,952 um2 (1.88%), every row point within 310 um by route of a spare of each kind
     - 44 grid and 15 channel clusters, 34,722 um2 (1.54%), every row point within 295 um by route of a spare of each kind
     - 44 grid and 15 channel clusters, 34,722 um2 (1.53%), every row point within 295 um by route of a spare of each kind
   * - views against flat timing, with the driving cell
     - 10 ps or 2% on every arc, at each corner
     - not judged
     - not judged
     - not judged (``scan_in[4]`` 96 ps in setup, 85 ps in hold at slow)
     - not judged; fails when judged (59, 66 and 67 arcs; ``scan_in[4]``
       96 ps in setup at slow)
     - within 4.0 ps at every corner (``scan_out[4]`` the worst, slow)
     - within 4.0 ps at every corner
     - within 3.3 ps at every corner
     - within 4.0 ps at every corner
     - within 3.2 ps at every corner
