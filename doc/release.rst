pdet release notes
==================

Release 1.4
-----------

Release 1.4 of the ``pdet`` block is commit f03aa93, a metal-only change of
release 1.3 (commit 397df58). It adds ``WIFI_CTRL`` bit 1, which lets
``wifi_ltf`` rise from a long training field alone, outside the window of
``wifi_det`` (*pdet specification*, section Qualification and plateaus). Clear,
the bit keeps release 1.3's rule. The fix is made from 1.3's spare cells:
the base masks of 1.3 are reused, and only Metal1 to Metal5 and the vias
between them change.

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
  ``build/eco/flow`` with no repair step.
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
exceeds the reach of 330 um. The rerouted nets of the release that grew most are the
write select (2.7 to 229.4 um) and the read data of bit 1 (39.0 to 246.0 um).

Figures
~~~~~~~

Run R22 is the whole sign-off of the ECO's layout, with the figures
recorded; R19 is that of release 1.3. ``make signoff`` from a clean checkout
of f03aa93 (run R23) rebuilt the same final DEFs of release 1.3 and of the
ECO and gave SIGNOFF PASS with 31 checks passed, the lock and the record
among them, and every own check passed, in 2,985 s. ``make views`` on its
build passed at every corner. ``.ci/run`` passed on a clean checkout in
2,343 s, with both proofs of the ECO's routed netlist decided (96 s and
90 s).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (R19)
     - release 1.4 (R22)
   * - setup, slow corner
     - +0.243 ns
     - +0.242 ns
   * - hold, fast corner
     - +0.084 ns
     - +0.084 ns
   * - slack into the patch's endpoints, slow setup and fast hold
     -
     - the bit 2.175 and 0.446 ns, ``wifi_ltf`` 2.423 and 0.324 ns,
       ``axi_rdata[1]`` 6.700 and 0.352 ns
   * - power on the workload (goal at most 195 mW)
     - 188.0 mW
     - 188.0 mW
   * - static drop, worst rail
     - 0.091%
     - 0.091%
   * - clock insertion, slow corner; hold buffers
     - 2.340 to 2.488 ns; 0.32%
     - the same
   * - weak frames with ``wifi_ltf``, 52 at 14 and 16 rms
     - 30
     - 52 with bit 1 set, 30 with it clear (the model's counts)
   * - false ``wifi_ltf``, 35 trials of simultaneous packets
     - 0
     - 0 with bit 1 clear (``bench_false_ltf_window``), 19 with it set
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 21
   * - spare stock left, worst distance to an unused cell of a used kind
     - 3,136 cells, 298 um to a full cluster
     - 3,129 cells, 284 um (``or2_1``)
   * - lines, branches, mutants
     - 99.7%, 97.7%, 100%, 100%
     - 99.7%, 97.9%, 100%, 100% on the patched RTL
   * - proofs of the routed netlist
     - 87 s and 83 s
     - 94 s and 89 s against the patched RTL; against 1.3's RTL the proof
       stops on the used spare flop
   * - views with the driving cell, worst arc
     - 4.0 ps
     - 4.0 ps
   * - DRC, LVS, antennas, router violations
     - clean, 0
     - clean, 0

Open
~~~~

- The release's bench, unchanged, fails its register test on 1.4 (run B4,
  2 errors, ``make eco-locked-bench``, listed in ``signoff/pending``): its
  model of ``WIFI_CTRL`` holds bit 1 at 0. A block with the new bit cannot
  pass it. The patched bench, with a register mask of 0x3, passes.
- Stated but not tested: the edge at which a write of the bit first acts
  (the bench checks per sample), one pulse for a saturated plateau, a long
  field length more than 630 above the short one, and the tone pairs with
  the bit set (design review, Q5 to Q10).
- The items of release 1.3 stay open.

Release 1.3
-----------

Release 1.3 of the ``pdet`` block is commit 397df58, a revision of every
mask, made from release 1.2 (commit cc1f4fa). It prepares the block for metal-only fixes and
mends the hand-off views. The outline, the pins and their order, and every
target of release 1.2 are kept.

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
  ties, on a grid derived from a patch net's reach of 330 um at the slow
  corner (*pdet floorplan and clocking*, Spare cells); ``make check-spares``
  holds the layout to that section.
- Every data port's buffer stands at its pin, held there, and each clock
  port drives a root buffer at its pin once the tree is built (Port
  buffers); ``make check-pins`` holds the pins to the pin table and the
  frozen positions, and bounds each buffer at 30 um from its pin.
- ``make views`` judges the comparison with the constraints' driving cell on
  both sides, by each arc's slack, within 10 ps or 2%.
- The Wi-Fi lines stand 20 um from the core's east edge, 10 um further.
- The reset port buffers are now ``dont_touch`` in fact; the name lookup of
  the earlier script missed them.
- The equivalence proofs leave the spare cells out of their copy of the
  netlist.

Figures
~~~~~~~

Run R19 is the whole sign-off of the layout of the release; R15 is the
sign-off of release 1.2. ``make signoff`` from a clean checkout of 397df58
(run R20) rebuilt the same final DEF and gave SIGNOFF PASS with 30 checks
passed, the lock and the record among them, and every own check passed.
``.ci/run`` passed on a clean checkout in 1,530 s.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (R15)
     - release 1.3 (R19)
   * - setup, slow corner
     - +0.232 ns
     - +0.243 ns
   * - hold, fast corner
     - +0.102 ns
     - +0.084 ns
   * - power on the workload (goal at most 195 mW)
     - 185.6 mW
     - 188.0 mW
   * - static drop, worst rail
     - 0.118%
     - 0.091% (``VDD``)
   * - clock insertion, slow corner
     - 2.348 to 2.507 ns
     - 2.340 to 2.488 ns
   * - hold buffers
     - 0.68% (1,679 cells)
     - 0.32% (805 cells)
   * - cell area (sign-off), placed cells
     - 2,242,894 um2
     - 2,274,071 um2, 128,327 cells
   * - spare cells
     - none
     - 56 clusters, 3,136 cells, 41,963 um2
   * - global route overflow
     - 26 tracks on 20 edges (release 1.1's)
     - 11 tracks on 11 edges
   * - views with the driving cell, worst arc
     - 96 ps (``scan_in[4]``, setup slack, slow)
     - 4.0 ps (``scan_out[4]``, slow)
   * - port buffers, farthest from its pin
     - not bounded
     - 28.6 um (``wifi_rp_ptr[9]``)
   * - ``bench_false_ltf``
     - 0
     - 0
   * - lines, branches, mutants
     - 99.7%, 97.7%, 100%, 100%
     - 99.7%, 97.7%, 100%, 100%
   * - DRC, LVS, antennas, router violations
     - clean, 0
     - clean, 0

Open
~~~~

- Global routing ends with 11 tracks of overflow on 11 gcell edges, at the
  south-west corner and west edge of the ring and under the grid's via
  stacks; detailed routing clears them (run R19 of the run records).
- The memory blocks' rows lie up to 912 um from a spare cluster and are not
  bound by the reach; a fix there needs two patch nets and a spare buffer, or
  a base-layer change. A fix the size of release 1.2's change takes five
  clusters, the fifth 439 um away at the median, beyond the reach.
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

Figures of R15 (the README's table gives every target beside those of the
earlier releases): 185.6 mW on the workload, setup +0.232 ns at the slow
corner, hold +0.102 ns at the fast corner, static drop 0.118%, hold buffers
0.68% (1,679 cells), clock insertion 2.348 to 2.507 ns at the slow corner,
99.7%, 97.7%, mutants 100% and control 100% on the patched RTL.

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

Figures of R13 (R14's are equal) (the README's table gives every target beside 1.0's and
1.0.1's): 185.5 mW on the workload, setup +0.233 ns at the slow
corner, hold +0.102 ns at the fast corner, static drop 0.118%, hold
buffers 0.68% (1,679 cells) of cell area, clock insertion 2.348 to 2.507 ns at the
slow corner, global-route overflow 26 tracks after its repairs,
and 99.7%, 97.7%, mutants 100% and control 100%.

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
rebuilds it exactly.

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
  the routed netlist, and ``signoff/pending`` is empty (8fe0a2b).
- Every pin is placed at its position in the layout of 1.0
  (``flow/pin_placement.tcl``, 16ba275). Before, the io placer chose
  positions within each edge window anew for each netlist, and the first
  layout of the new RTL (run X3) had moved pins by up to 380 um.

The three RTL changes change no function: each removed a register or gate
that had no partner in the proof. The bench, the cases and the workload are
those of 1.0, which the lock now holds.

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
     - SIGNOFF PASS, 30 checks passed, the lock and the record among them;
       every own check passed (2,310 s); the views and their checks passed
       (about 290 s)
   * - CI
     - ``.ci/run`` on a clean checkout of 1588c5c with an empty home
       folder and the lock beside it
     - passed in 2,130 s, with both proofs of the routed netlist decided
       (80 s each), while R12 ran on the same machine

Figures of R11 (the README's table gives every target beside 1.0's): setup
+0.249 ns at the slow corner, hold +0.107 ns at the fast corner, 216.6 mW on
the workload, static drop 0.090%, hold buffers 0.70% of cell area, clock
insertion at most 2.48 ns, global-route overflow 43 tracks after its
repairs, lines 99.7% and branches 97.7% covered, and 30 of 30 and 20 of 20
mutants caught.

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

The figures of R9 and R10 are equal: setup +0.108 ns at the slow corner,
hold +0.093 ns at the fast corner, 217.7 mW on the workload, static drop
0.066%, hold buffers 0.70% of cell area, clock insertion at most 2.39 ns,
lines 99.7% and branches 97.7% covered, and 30 of 30 and 20 of 20 mutants
caught. The README's table gives every target.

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
