pdet integration notes
======================

These notes give what the SoC needs to place, connect, time and test the
hardened ``pdet`` block. Behaviour at the ports is specified in *pdet
interface*, and the physical form in *pdet floorplan and clocking*.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - make target
     - state
   * - synthesized netlist
     - ``build/synth/pdet.v``
     - ``synth``
     - built, with ``scan_out`` tied low and ``scan_in`` unread
   * - placed netlist, scan chains stitched
     - ``build/flow/place.v``
     - ``place-def``
     - built
   * - placed layout as DEF
     - ``build/flow/place.def``
     - ``place-def``
     - built
   * - scan chain list
     - ``build/flow/results/scan_chains.txt``
     - ``place``
     - built
   * - constraints
     - ``flow/sdc/func.sdc``, ``flow/sdc/shift.sdc``, both reading
       ``flow/sdc/pdet.sdc``, copied to ``build/views``
     - ``views``
     - in the repository; ``pdet.sdc`` takes its port budgets from the
       mean clock arrival through the SDC procedures of the installed
       sign-off command, so reading it needs that installation
   * - routed layout after the ECO
     - ``build/flow/results/5_eco.odb``
     - ``eco``
     - built, in the router's own database format
   * - GDS, final DEF and netlist
     - ``build/flow/final.gds``, ``build/flow/final.def``,
       ``build/flow/final.v``
     - ``final``
     - built
   * - LEF abstract
     - ``build/views/pdet.lef``
     - ``views``
     - built
   * - Liberty, one file for each corner
     - ``build/views/pdet_slow.lib``, ``pdet_typ.lib``, ``pdet_fast.lib``
     - ``views``
     - built, from the functional constraints without the driving cell,
       one corner loaded at a time
   * - SPEF
     - ``build/views/pdet.spef``, from the flow's extraction of the final
       layout
     - ``views``
     - built

Clocks
------

``clk`` runs at 160 MHz and ``aclk`` at 80 MHz. The SoC divides ``aclk`` from
``clk``, and at the block's pins ``aclk`` rises with every other rising edge
of ``clk``. The constraints declare ``aclk`` as a clock generated from the
``clk`` port, divided by two, and every path between the domains is timed
without synchronizers. The SoC must therefore deliver both clocks in phase at
the pins, and any skew it leaves between them comes out of the margins of the
paths between the domains.

The block limits the insertion delay of both of its trees to 3.0 ns at the
slow corner, and balances the ``aclk`` tree to the mean register arrival of
``clk``. The SoC balances its own trees to that insertion delay. Port budgets
count from the mean register arrival, not from the pins, so a neighbour's
registers meet the block's budgets only once its tree is balanced this way.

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

Each functional input lands in a flop and each functional output leaves one,
with two exceptions. ``*_rp_ready`` drives the load enable of its port's
replay output flops, and ``axi_bready`` and ``axi_rready`` act on their
response flops. The reset pins enter their synchronizers, and ``scan_en`` and
``test_mode`` steer the scan and test logic.

Power
-----

The block's ``VDD`` and ``VSS`` pins are its TopMetal1 straps, 6.0 um wide on
a 60 um pitch, running the full height of the die. The block draws nothing on
TopMetal2, which is free over the whole block for the SoC's grid and wiring.
The SoC joins the straps from a TopMetal2 grid by vias where the two cross.
The block is placed unrotated or mirrored, because a turn of 90 degrees would
run its straps along the SoC's TopMetal2 instead of across it.

The block's own static drop must stay within 3% of the supply on each rail,
measured from its TopMetal1 pins. The drop of the SoC grid up to those pins
adds to it, so the chip's budget has to be split between the two levels.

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

No chain mixes the two clocks. In the current build
(``build/flow/results/scan_chains.txt``) 15 chains hold 1,214 or 1,215
``clk`` flops each and one holds 607 ``aclk`` flops, so a load takes about
1,215 shifts, about 49 us at 25 MHz. The chains are stitched by location after
placement, so their order changes with each layout and is read from the chain
list of that layout.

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
       them, and must arrive in phase.
   * - the clocks may stop during reset
     - Both must run while either reset is low.
   * - port budgets count from the clock pins
     - They count from the mean register arrival, up to 3.0 ns after the pins.
   * - the synthesized netlist shows the scan chains
     - Chains exist only in the placed and later netlists.
   * - a grant can come sooner than three cycles
     - With the switch free a request gives its grant three cycles later,
       never sooner.
