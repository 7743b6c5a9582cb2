pdet interface
==============

This document states what is seen at the ports and registers of ``pdet``.
Cycle numbers are ``clk`` cycles at the pins unless an ``aclk`` cycle is
named. A signal "in cycle t" is the value that the rising edge ending cycle t
samples, and an output "in cycle t" is the value that a flop drives after the
edge that starts cycle t.

Ports
-----

Every output is driven by a flop and every input lands in a flop, except
``*_rp_ready``, which also drives the load enable of the replay output flops,
and ``wifi_cfo[0]``, which is constant low, since every step angle of the
16-step CORDIC is added or taken away and bit 0 is their fixed parity. In the
layout a buffer at each pin stands between the port and its flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - sample clock, 160 MHz
   * - ``aclk``
     - in
     - 1
     -
     - register clock, 80 MHz, ``clk`` divided by two
   * - ``rst_n``
     - in
     - 1
     -
     - reset of the ``clk`` domain, active low
   * - ``aresetn``
     - in
     - 1
     -
     - reset of the ``aclk`` domain, active low
   * - ``rf_valid``
     - in
     - 1
     - clk
     - sample present
   * - ``rf_i``, ``rf_q``
     - in
     - 12 each
     - clk
     - sample, signed
   * - ``ble_req``, ``wifi_req``
     - in
     - 1 each
     - clk
     - the radio asks for the antenna switch and replay port
   * - ``ble_gnt``, ``wifi_gnt``
     - out
     - 1 each
     - clk
     - the radio holds the switch and the replay port
   * - ``*_rp_start``
     - in
     - 1
     - clk
     - start a replay from ``*_rp_ptr``
   * - ``*_rp_ptr``
     - in
     - 32
     - clk
     - sample index of the first sample to replay
   * - ``*_rp_valid``
     - out
     - 1
     - clk
     - a replay beat is on ``*_rp_data``
   * - ``*_rp_ready``
     - in
     - 1
     - clk
     - the radio takes the beat
   * - ``*_rp_data``
     - out
     - 48
     - clk
     - two samples, the earlier in bits 23:0, I above Q
   * - ``*_rp_err``
     - out
     - 1
     - clk
     - one-cycle pulse, the replay has ended on an error
   * - ``ble_hit_valid``
     - out
     - 1
     - clk
     - one-cycle pulse, a lane has found its access address
   * - ``ble_hit_lane``
     - out
     - 3
     - clk
     - lane of the hit
   * - ``ble_hit_time``
     - out
     - 32
     - clk
     - sample index of the hit
   * - ``ant_sel``
     - out
     - 2
     - clk
     - antenna switch, bit 0 BLE, bit 1 Wi-Fi, one-hot or zero
   * - ``ant_err``
     - out
     - 1
     - clk
     - sticky arbiter state error
   * - ``wifi_det``
     - out
     - 1
     - clk
     - one-cycle pulse, short training field detected
   * - ``wifi_det_time``
     - out
     - 32
     - clk
     - sample index of the detection, valid with ``wifi_det``
   * - ``wifi_ltf``
     - out
     - 1
     - clk
     - one-cycle pulse, long training field detected
   * - ``wifi_cfo``
     - out
     - 16
     - clk
     - coarse offset angle, valid with ``wifi_cfo_valid``
   * - ``wifi_cfo_valid``
     - out
     - 1
     - clk
     - one-cycle pulse, exactly 20 cycles after ``wifi_det``
   * - ``axi_*``
     - both
     -
     - aclk
     - AXI4-Lite slave, listed below
   * - ``irq``
     - out
     - 1
     - aclk
     - level interrupt, high while an enabled event is set
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable and test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     -
     - scan chains, ``scan_out`` is 0 until the chains are stitched

The AXI4-Lite ports are ``axi_awaddr[11:0]``, ``axi_awvalid``,
``axi_awready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_wvalid``,
``axi_wready``, ``axi_bresp[1:0]``, ``axi_bvalid``, ``axi_bready``,
``axi_araddr[11:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_rdata[31:0]``,
``axi_rresp[1:0]``, ``axi_rvalid`` and ``axi_rready``. There are no protection
inputs.

Resets
------

``rst_n`` and ``aresetn`` are asynchronous at the pins and each passes a
two-flop synchronizer. The minimum low time is 4 ``clk`` cycles for ``rst_n``
and 4 ``aclk`` cycles for ``aresetn``, which covers the synchronizer and
leaves at least one edge at which the synchronized reset clears every flop of
the domain, replay pipeline included.

While the ``clk`` domain is in reset, samples are dropped, requests are
ignored, and ``*_gnt``, ``ant_sel``, ``ant_err``, ``*_rp_valid``,
``*_rp_err``, ``ble_hit_valid``, ``wifi_det``, ``wifi_ltf`` and
``wifi_cfo_valid`` are low. Let E1 be the first rising ``clk`` edge at which
``rst_n`` is high. The domain leaves reset after edge E2, and the first sample
that can be accepted is the one at the pins at edge E3, which gets index 0.
Requests are likewise sampled from E3 on.

While the ``aclk`` domain is in reset, ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid``, ``axi_rvalid`` and ``irq`` are low, and every
register holds its reset value, so every lane and the Wi-Fi detector are
disabled. Let A1 be the first rising ``aclk`` edge at which ``aresetn`` is
high. The first address can be accepted at edge A3.

A reset of one domain leaves the other running. While only the ``clk``
domain is in reset, from the second ``clk`` edge after ``rst_n`` falls until
E2, configuration accesses complete normally, and a write to ``EVENT`` or
``INJECT``, whose action lies in the ``clk`` domain, completes with SLVERR and
no effect. While only ``aresetn`` is low, the ``clk`` domain sees the reset
values of the configuration, so lanes and detector are disabled and the
arbiter gives priority to BLE, but grants and replay go on. A write whose
address and data the block sampled before ``aresetn`` fell may still take
effect.

Registers
---------

Addresses are byte offsets of 32-bit registers. Unlisted bits read 0 and
ignore writes. ``axi_wstrb`` is honoured byte by byte. An access to an
unlisted address, or to the lane registers of a lane at or above ``LANES``,
completes with SLVERR and has no effect, and a read of it returns 0. A write
to a read-only register completes with SLVERR.

``WIFI_CTRL`` bit 1 was an unlisted bit up to release 1.3. Software that
writes ones to unlisted bits of ``WIFI_CTRL`` (0xFFFF_FFFF, say) sets it from
release 1.4 on. ``ID`` is unchanged, so software that needs the bit can write
it and read it back: a 1.3 block returns 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5044_00LL
     - bits 31:16 0x5044, bits 3:0 ``LANES``
   * - 0x004
     - ``LANE_EN``
     - RW
     - 0
     - bit k enables lane k, for k below ``LANES``
   * - 0x008
     - ``WIFI_CTRL``
     - RW
     - 0
     - bit 0 enables the Wi-Fi detector, bit 1 reports the long training
       field outside the window of ``wifi_det`` too
   * - 0x00C
     - ``ARB_CTRL``
     - RW
     - 0
     - bit 0 priority, 0 for BLE first, 1 for Wi-Fi first
   * - 0x010
     - ``EVENT``
     - RW1C
     - 0
     - bit 0 arbiter error, 1 BLE hit, 2 Wi-Fi detect, 3 Wi-Fi long training
       field, 4 BLE replay error, 5 Wi-Fi replay error
   * - 0x014
     - ``IRQ_EN``
     - RW
     - 0
     - bits 5:0, one for each ``EVENT`` bit
   * - 0x018
     - ``INJECT``
     - RW
     - 0
     - bits 1:0 state bit to invert, bit 8 arm
   * - 0x020
     - ``WIFI_THRESH``
     - RW
     - 0
     - bits 7:0 T for lag 128, bits 15:8 T for lag 512, units of 1/256
   * - 0x024
     - ``WIFI_RMIN128``
     - RW
     - 0
     - bits 24:0 least R_128
   * - 0x028
     - ``WIFI_RMIN512``
     - RW
     - 0
     - bits 24:0 least R_512
   * - 0x02C
     - ``WIFI_PLATEAU``
     - RW
     - 0
     - bits 10:0 STF length, bits 26:16 LTF length, in samples
   * - 0x030
     - ``WIFI_VETO``
     - RW
     - 0
     - bits 8:0 tone veto threshold, compared with abs(V) / 4
   * - 0x100 + 16k
     - ``LANE_FREQ`` k
     - RW
     - 0
     - NCO frequency word of lane k
   * - 0x104 + 16k
     - ``LANE_AA`` k
     - RW
     - 0
     - access address of lane k
   * - 0x108 + 16k
     - ``LANE_THRESH`` k
     - RW
     - 0
     - bits 11:0 correlation threshold of lane k, signed

The arithmetic behind the lane and Wi-Fi fields is given in *pdet
specification*. A veto threshold of zero vetoes every sample, so the detector
finds nothing until ``WIFI_VETO`` is written.

AXI4-Lite
---------

A write is accepted when ``axi_awvalid`` and ``axi_wvalid`` are both high and
no write response is pending: ``axi_awready`` and ``axi_wready`` are then
high together for one cycle, the register changes at the end of that cycle,
and ``axi_bvalid`` is high from the next cycle until ``axi_bready``. A read is
accepted when ``axi_arvalid`` is high and no read response is pending,
``axi_rdata`` is captured at that edge, and ``axi_rvalid`` is high from the
next cycle until ``axi_rready``. Responses are OKAY (0) or SLVERR (2).
Every AXI input lands in a flop first, so a ready output rises two ``aclk``
cycles after the valid inputs at the earliest, and an address at the pins at
edge A3 after reset is the first that is sampled. ``axi_bready`` and
``axi_rready`` act on the response flops in the same cycle, as the protocol
requires, so they are the only AXI inputs with logic in front of a flop.

Configuration takes effect in the ``clk`` domain at the first ``clk`` edge
after the ``aclk`` edge that writes it. An enabled lane processes first the
sample at the pins at that ``clk`` edge, and a disabled lane drops it and
clears. Writing a lane's registers while the
lane runs changes its correlation from the next decimated sample, and the
window then mixes old and new settings, so a lane should be disabled while it
is reprogrammed. Wi-Fi thresholds and lengths act at the pipeline stage that uses them, so
samples already in the pipeline may see a new value. A write of
``WIFI_PLATEAU.LTF`` or of ``WIFI_CTRL`` bit 1 reached the compares of the 11
samples accepted at the pins before the ``clk`` edge at which it took effect
in the bench's runs, both at the same edge (``+test=ltf_edge``). Bit 1 of ``WIFI_CTRL`` acts at the 512-lag compare, leaves the
detector running when written while it is enabled, and is kept while the
detector is disabled.
Disabling the detector clears it at once, and a ``wifi_cfo_valid`` still
due is then lost. ``wifi_det_time`` holds its value between detections, and a
disable of the detector returns it to 0.

Events and interrupt
--------------------

Each event from the ``clk`` domain is held for two ``clk`` cycles, so exactly
one ``aclk`` edge captures it and sets its ``EVENT`` bit. A pulse at its pin
in cycle t sets the bit at the ``aclk`` edge that ends cycle t or t + 1, and
for the arbiter error the pulse is the cycle in which ``ant_err`` rises.
``EVENT`` bits are sticky and cleared by writing 1. ``irq`` is high while any
``EVENT`` bit and its ``IRQ_EN`` bit are both set, one ``aclk`` cycle after
them. Writing 1 to ``EVENT`` bit 0 also clears
``ant_err``.

Arbiter and antenna switch
--------------------------

``ble_req`` and ``wifi_req`` are registered at the pins. When the switch is
free, a request in cycle t gives its grant in cycle t + 3, with ``ant_sel``
in the same cycle. If both radios request while the switch is free, the one
named by ``ARB_CTRL`` wins and the other waits. A grant is held until its
radio drops its request: a request low in cycle t gives the grant and
``ant_sel`` low in cycle t + 3. If a radio requests from cycle t + 1 on,
the switch is free in cycle t + 3 only, and the radio that the priority rule
picks among those requesting is granted in cycle t + 4. That can be the
holder again, if it requests from t + 1 and has priority. So ``ant_sel`` is never two-hot and never moves straight from
one radio to the other.

The arbiter's state register is checked every cycle. ``INJECT`` tests the
checker: a write that sets bit 8 when it was clear inverts state bit
``INJECT[1:0]`` (0 to 2 the state bits, 3 the parity bit) for exactly one
``clk`` cycle. The register then holds a non-code word for one cycle. At the
next edge both grants and ``ant_sel`` go low, ``ant_err`` rises and stays
high, the state returns to idle, and ``EVENT`` bit 0 is set. A radio that
still holds its request is granted again three cycles later, as from idle.
Bit 8 must be cleared before the next injection.

Replay
------

The radio that holds the grant can replay the ring. ``*_rp_start`` high in a
cycle with its grant high starts a replay from ``*_rp_ptr``, and is ignored
without the grant. Beat j of a replay from p carries samples p + 2j (bits
23:0) and p + 2j + 1 (bits 47:24). A beat is taken in each cycle in which
``*_rp_valid`` and ``*_rp_ready`` are both high. ``*_rp_valid`` and
``*_rp_data`` hold while a beat waits.

The ring keeps the last 4,096 samples. At the start the pointer q must satisfy
0 <= now - q <= 4032 and now - q <= C, with ``now`` and C of that cycle, where
C is the number of samples accepted since reset (saturating at 4096). In every
later cycle t, the first sample of the oldest beat not yet taken in cycle
t - 1 must lie at most 4,032 samples behind ``now`` of cycle t - 3. A check
that fails in cycle t gives ``*_rp_err`` in t + 1, and the beat offered in t
may still be taken, so a taken beat can lie up to 4,036 samples behind
``now``. A pointer outside that window, a pointer ahead of ``now``, or a
replay that falls out of the window because the radio holds ``*_rp_ready`` low
ends the replay: ``*_rp_err`` is high for one cycle and no more beats follow
until the next start. An error at the start is on ``*_rp_err`` four cycles
after ``*_rp_start``. When its samples are in the ring, the first beat is
offered at most nine cycles after ``*_rp_start``.

While ``*_rp_ready`` is high the replay delivers one beat a cycle until it
reaches the newest complete pair of samples, and then one beat every two
accepted samples, as they arrive. A beat is never delivered before both its
samples have been accepted. A beat of a replay from an odd pointer is offered
once the sample after it has been accepted as well.

Starting a new replay, an error and the loss of the grant discard every beat
not yet taken, and ``*_rp_valid`` may then fall without ``*_rp_ready``. After
``*_rp_start`` in cycle t, every beat taken in cycle t + 2 or later belongs to
the new replay, and an ``*_rp_err`` up to the cycle after a new
``*_rp_start`` belongs to the old replay. When the grant falls,
``*_rp_valid`` is low in the same cycle.

BLE hits
--------

``ble_hit_valid`` is high for one cycle for each hit, with the lane and the
sample index defined in *pdet specification*. Hits of one decimation instant
are reported on consecutive cycles, lowest lane first, within 200 cycles of
the accepted sample that completed the instant.

Wi-Fi detection
---------------

``wifi_det`` is high for one cycle for each detection, with
``wifi_det_time``. From the last qualifying sample at the ``rf_`` pins to
``wifi_det`` at its pin the delay is at most 14 cycles. ``wifi_ltf`` is high
for one cycle for each long training field and carries no time. It comes from
the same pipeline stage as ``wifi_det``, with the same delay from the sample
that completes its count. While ``WIFI_CTRL`` bit 1 is clear it is raised
only within 2,560 accepted samples after a ``wifi_det``, so it never comes
without one since the detector was enabled. While the bit is set it is raised
for every long training field that the 512-lag counter finds, with or without
a ``wifi_det`` (*pdet specification*, section Qualification and plateaus).
``wifi_cfo_valid`` is high exactly 20 cycles after each ``wifi_det``, with
``wifi_cfo`` as defined in *pdet specification*.

Sample count and its wrap
-------------------------

The sample index ``now`` is a 32-bit count of accepted samples. Only a
``rst_n`` reset clears it, and it wraps from 2^32 - 1 to 0 after 2^32 samples,
which is 26.8 s of uninterrupted samples at 160 Msps. Let N be the number of a
sample counted from 0 since reset without wrapping. Every index at the ports
(``*_rp_ptr``, ``ble_hit_time`` and ``wifi_det_time``) is N modulo 2^32, and
no bit of an index has a meaning of its own, so a carry into any bit (bit 27
or the wrap itself) changes nothing but the value.

The distance from index b to index a is d(a, b) = (a - b) mod 2^32. The
start check of section Replay reads now - q as d(now, q), an unsigned value
from 0 to 2^32 - 1, so a pointer ahead of ``now`` has a distance near 2^32
and fails. Beat j of a replay from q carries samples (q + 2j) mod 2^32 and
(q + 2j + 1) mod 2^32, and a replay runs through the wrap without a break or
an error. Two times are ordered by d read as a signed 32-bit value, so a
later time can be the smaller number.

.. list-table::
   :header-rows: 1

   * - ``now``
     - ``*_rp_ptr``
     - d(now, q)
     - outcome
   * - 0x0000_0010
     - 0xFFFF_FFF0
     - 32
     - replay of 0xFFFF_FFF0 to 0xFFFF_FFFF, then 0x0000_0000 onwards
   * - 0x0000_0010
     - 0xFFFF_F050
     - 4,032
     - replay, the oldest pointer accepted
   * - 0x0000_0010
     - 0xFFFF_F04E
     - 4,034
     - ``*_rp_err``
   * - 0x0000_0010
     - 0x0000_0012
     - 2^32 - 2
     - ``*_rp_err``, the pointer is ahead of ``now``
   * - 0xFFFF_FFF0
     - 0x0000_0000
     - 2^32 - 16
     - ``*_rp_err``, the pointer is 16 samples ahead of ``now``
   * - 0x0800_0010
     - 0x07FF_F800
     - 2,064
     - replay across the carry into bit 27

The BLE lanes decimate on N, not on its low 32 bits. The CIC output is taken
at N mod 20 = 19 and the soft samples and hit times at N mod 40 = 39, so every
interval is exactly 20 or 40 accepted samples, across the wrap too.
Because 2^32 mod 40 = 16, ``ble_hit_time`` mod 40 is 39 before the first
wrap, and then 23, 7, 31 and 15 after the first to fourth wraps, repeating
every five wraps. ``ble_hit_time`` mod 8 is always 7. For example, the last
instant before the first wrap is 0xFFFF_FFEF (N = 2^32 - 17), and the next one,
N = 2^32 + 23, is reported as 0x0000_0017.

``wifi_det_time`` is N mod 2^32 of the sample that raises the detection. The
Wi-Fi detector stores its power at N mod 32 = 31, which is the index mod 32,
and its fill counters count samples since enable, so the wrap does not
disturb it.

Presetting the count in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface has no preset, so a simulation that must reach bit 27 or the
wrap deposits the registers below. They are written together between two
``clk`` edges. At that moment ``rf_valid`` must have been low for at least
three cycles, so that no accepted sample is in flight and no ring word waits
to be written, every lane and the Wi-Fi detector must be disabled, and no
grant may be held. The block then continues as after N accepted samples,
except that replayed samples with an index below N carry undefined data.
Lanes and detector take the count from the first sample after they are
enabled.

.. list-table::
   :header-rows: 1

   * - register
     - value
   * - ``u_sample_in.smp_index``
     - N mod 2^32
   * - ``g_lane[k].u_lane.phase``, for every lane k
     - N mod 40
   * - ``u_ring.u_writer.written``
     - (N >> 1) mod 4096
   * - ``u_ring.u_reader.saturated``
     - 1 when N >= 4032, else 0

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both radios request in one cycle, switch free
     - ``ARB_CTRL`` bit 0 decides, the other waits until the switch is free
   * - several lanes hit at one instant
     - one report a cycle, lowest lane first
   * - AXI write and read of one address accepted at the same edge
     - the read returns the value from before the write
   * - ``EVENT`` clear meets a new event of that bit
     - the bit stays set
   * - a write and a replay read to one bank in one cycle
     - the read goes first and the write one cycle later. No read is issued
       in the cycle a start is accepted, so a write never waits twice
   * - configuration written while a lane or the detector runs
     - takes effect at the next ``clk`` edge, as above
   * - ``*_rp_start`` during a replay
     - the old replay ends, its beats are discarded, beats from t + 2 belong
       to the new pointer
   * - ``*_rp_start`` without the grant
     - ignored
   * - injection while a grant is held
     - grant dropped at the next edge, regranted from idle
