pdet specification
==================

The preamble detector ``pdet`` watches the 2.4 GHz band, 80 MHz wide, as a
complex stream of 160 Msps from the RF front end. It keeps the last 25.6 us of
samples in a history ring, runs ``LANES`` BLE access-address correlators and one
wideband Wi-Fi preamble detector on the live stream, and lets the radio that
holds the antenna switch replay the ring from any sample pointer. It is one
flat hardened block on IHP SG13G2, built from the approved cell list and
closed at 160 MHz. What is seen at the ports and registers is specified in
*pdet interface*; this document gives the function, the arithmetic that the
reference model and the RTL share, and the implementation plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - relation
   * - ``clk``
     - ``clk``
     - 6.25 ns
     - sample clock, one sample per cycle
   * - ``aclk``
     - ``aclk``
     - 12.5 ns
     - divided from ``clk`` in the SoC, rising edge on every other ``clk``
       rising edge
   * - both in shift
     - ``clk``, ``aclk``
     - 40 ns
     - driven in phase by the tester

The constraints declare ``aclk`` as a clock generated from the ``clk`` port,
divided by two, on the ``aclk`` port. Every path between the domains is
therefore timed, and no synchronizer is needed between them. Both trees are
balanced to one insertion delay of at most 3.0 ns at the slow corner.

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``aresetn`` for ``aclk``. The raw reset enters only a two-flop synchronizer,
which ``test_mode`` bypasses, and the synchronized reset is applied
synchronously to every flop of its domain. Because both clocks run through
reset, every change that a reset causes is aligned to its own clock, and no
flop of the other domain samples an asynchronous clear. A reset of one domain
leaves the other running. The minimum reset lengths and the state while in
reset are given in *pdet interface*, section Resets.

Modes
-----

``func`` holds ``scan_en`` and ``test_mode`` at 0. ``shift`` holds both at 1
and clocks both ports at 25 MHz. Every flop is a scan flop. Clock gates are the
approved test-enable gate, enabled by ``scan_en`` in shift. No scan chain mixes
``clk`` and ``aclk`` flops, so no lockup latch is needed.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - memories
   * - ``sample_in``
     - port registers, sample index ``now``, pipelined sample spine to the
       ring, the lanes and the Wi-Fi detector
     -
   * - ``ble_lane`` x ``LANES``
     - NCO and mixer, CIC decimation by 20, channel FIR decimating to 4 Msps,
       FM discriminator, 128-sample access-address correlation, threshold
     -
   * - ``ble_hits``
     - hit queue, one report a cycle in lane order
     -
   * - ``wifi_det``
     - autocorrelation at lags of 128 and 512 samples, window power, metric,
       tone veto, plateau counters, offset angle
     - 2 x 256x48 lag lines, 2 x 256x64 window lines
   * - ``ring``
     - capture and history ring, bank scheduling, replay ports
     - 8 x 256x48
   * - ``arbiter``
     - antenna switch and replay grant, odd-parity state register, checker
     -
   * - ``axi_regs``
     - AXI4-Lite slave, configuration and event registers, interrupt
     -

``LANES`` is the size parameter, from 2 to 8. The first synthesis at six
lanes gave 119,298 cells, about 13,000 of them for each lane, so five lanes
come nearest the planned 105,000 cells, and ``LANES`` defaults to 5.

Sample index
------------

A sample is accepted in every ``clk`` cycle in which ``rf_valid`` is high at
the pins and the ``clk`` domain is out of reset. Accepted samples are numbered
from 0 after each ``rst_n`` reset, and ``now`` is the index of the next sample
to be accepted. Indices wrap modulo 2^32 and are compared modulo 2^32 (as the
signed difference of two indices). Every unit advances on accepted samples
only, so a cycle with ``rf_valid`` low changes no signal-processing state.
The sample with index n is written x[n] = I[n] + jQ[n], with I and Q signed
12-bit values. The hit and detection times on the ports are sample indices.

Arithmetic conventions
----------------------

All arithmetic is on two's complement integers. ``a >>> k`` is an arithmetic
right shift (rounding towards minus infinity). ``sat(v, b)`` limits v to the
range of a b-bit signed integer. Every intermediate register is wide enough
that no step overflows, except where wrapping is stated. Round to nearest
means ties away from zero.

CORDIC angle
~~~~~~~~~~~~

Angles are in units of pi/2^15, so a 16-bit signed value covers one turn. The
vectoring CORDIC ``angle(x, y, K)`` is defined exactly as follows, with
A[i] = round(atan(2^-i) * 2^15 / pi) to nearest.

1. If x < 0, set base = +32768 when y >= 0 and -32768 when y < 0, then
   x = -x and y = -y. Otherwise base = 0.
2. Set z = 0. For i = 0 to K-1: if y >= 0, then (x, y, z) becomes
   (x + (y >>> i), y - (x >>> i), z + A[i]), otherwise
   (x - (y >>> i), y + (x >>> i), z - A[i]). Both updates use the values of x
   and y from before the step.
3. The result is base + z, wrapped to 16-bit signed.

BLE lane
--------

Each lane is enabled by its bit of ``LANE_EN``. A disabled lane holds every
register at its reset value, and enabling it starts from that state.

NCO and mixer
~~~~~~~~~~~~~

The phase accumulator phi is 32 bits, zero at enable. For each accepted
sample the mixer uses the current phi, after which phi becomes
phi + ``LANE_FREQ`` modulo 2^32. With a = phi[31:24] and the tables
C[a] = round(511 cos(2 pi a / 256)) and S[a] = round(511 sin(2 pi a / 256))
to nearest, the mixer output is

- u_i = (I C[a] + Q S[a]) >>> 9
- u_q = (Q C[a] - I S[a]) >>> 9

which is 13-bit signed. A signal at frequency f from the band centre is moved
to zero frequency by ``LANE_FREQ`` = round(f / 160 MHz * 2^32) modulo 2^32.

CIC decimator
~~~~~~~~~~~~~

Three integrators and three combs, decimation 20, differential delay 1, on
u_i and u_q alike. The integrators wrap at 26 bits and update from the
previous values of their inputs, so for each accepted sample
s1 = s1 + u, s2 = s2 + s1_old, s3 = s3 + s2_old. On each accepted sample whose
index n satisfies n mod 20 = 19, after that update, v = s3 is taken, and the
combs give c1 = v - v_prev, c2 = c1 - c1_prev, c3 = c2 - c2_prev, all modulo
2^26, with the previous values from the last decimation instant (zero at
enable). The CIC output is w = c3 >>> 12, with c3 read as a 26-bit signed
value, which is 14-bit signed. All lanes decimate at the same indices, so the
decimator phase is that of the global sample index. Here and below, n is the
sample's number since reset without wrapping, so the decimation intervals stay
regular where the 32-bit index wraps.

Channel FIR
~~~~~~~~~~~

The CIC output w[k] (8 Msps) is filtered by a 33-tap FIR with passband to
0.6 MHz and stopband from 1.4 MHz (47.7 dB down), and every second output is
kept, at the instants with n mod 40 = 39. There the output is

  z = sat((sum over t = 0..32 of h[t] w[k - t]) >>> 15, 14)

with w[k] the newest CIC output and w zero before enable. The coefficients
h[0] to h[32] are symmetric, sum to 32765, and are

  0, -44, -86, -90, 0, 191, 381, 370, 0, -665, -1248, -1176, 0, 2273, 5044,
  7327, 8211, 7327, 5044, 2273, 0, -1176, -1248, -665, 0, 370, 381, 191, 0,
  -90, -86, -44, 0

They are a Hamming-windowed sinc cut off at 1.0 MHz, quantized to 2^15.

Discriminator
~~~~~~~~~~~~~

With z[m] the newest filter output and z[m-1] the one before (zero at
enable), the lane forms the cross product
q = z[m] conj(z[m-1]), that is q_r = z_r p_r + z_i p_i and
q_i = z_i p_r - z_r p_i with p = z[m-1]. The soft sample is

  d[m] = clamp(angle(q_r, q_i, 12) >>> 9, -15, +15)

in units of pi/64. A BLE frequency deviation of 250 kHz at 4 Msps turns the
phase by pi/8 a sample, which is 8 units. Note that angle(0, 0, 12) is +18,177,
so a zero cross product gives d = +15, as the first soft samples after enable
do.

Correlator and hit
~~~~~~~~~~~~~~~~~~

The access address ``LANE_AA`` is sent least significant bit first, four soft
samples a bit. Over the newest 128 soft samples, the oldest one pairs with bit
0:

  S[m] = sum over j = 0..127 of (b[j >>> 2] ? +1 : -1) d[m - 127 + j]

with b = ``LANE_AA`` and d zero before enable. S is 12-bit signed. A hit is
raised at soft sample m when S[m] >= ``LANE_THRESH`` and S[m-1] <
``LANE_THRESH`` (signed compare), where the sum before the first soft sample
after enable is taken as zero. Its time is n mod 2^32, with n the accepted
sample at which z[m] was taken (n mod 40 = 39).

The correlator stores d[m-125] to d[m] in a window that shifts only when a
soft sample arrives. In the 32 cycles after d[m] arrives, the partial sum of
S[m+1] adds the terms of d[m-126] to d[m], four a cycle, one from each
quarter of the window through multiplexers (d[m-126] is read as it leaves
the window). The term of d[m+1] is added when that sample arrives. Soft
samples must therefore be at least 33 cycles apart, and the lane gives one
every 40 accepted samples.

Hit reporting
~~~~~~~~~~~~~

All lanes produce their soft samples at the same indices, so their hits
arrive together. The hit queue holds one entry a lane and sends one report a
cycle on ``ble_hit_*``, lowest lane first. Each lane reports at most one hit
every 40 accepted samples, so the queue drains before the next set can arrive
and never overflows.

Wi-Fi detector
--------------

The detector is enabled by ``WIFI_CTRL``. Disabled, it holds every register
at its reset value, and enabling it starts its fill counters from zero. Let
k0 be the index of the first sample accepted after enable. Samples before k0
are taken as zero wherever a formula reaches them, so the results below are
defined from k0 on, whatever the lines held.

Products and window sums
~~~~~~~~~~~~~~~~~~~~~~~~

For each lag L in {128, 512}, with x'[n] = x[n - L]:

- c_r = I I' + Q Q', c_i = Q I' - I Q', each rounded to 16 bits as
  sat((c + 128) >>> 8, 16)
- e[n] = (I^2 + Q^2 + 128) >>> 8, unsigned, at most 32768
- P_L[n] = P_L[n-1] + c[n] - c[n-L], complex, exact (26 bits signed)
- R_L[n] = R_L[n-1] + e[n] - e[n-L], exact (25 bits unsigned)

so P_L sums the products of the newest L samples and R_L their power, each
over a window of W = L. The lag line of L delays x by L samples, and e[n-L] is
formed from its output. The window line of L delays c by L samples. Both are
zero before k0 (the fill counters force the leaving terms to zero).

Metric
~~~~~~

For each lag, the shift s = max(0, bitlength(R_L) - 16) cuts R to 16
significant bits: R' = R_L >>> s, P'_r = sat(P_r >>> s, 18),
P'_i = sat(P_i >>> s, 18). With M = P'_r^2 + P'_i^2 and the threshold T
(units of 1/256) of that lag, the metric passes when

  2^16 M >= T^2 R'^2

Tone veto
~~~~~~~~~

With the signs sigma_I[k] = +1 when I[k] >= 0 and -1 otherwise (and
sigma_Q alike), for the lags D in {32, 64} the terms are

- t_r[k] = sigma_I[k] sigma_I[k-D] + sigma_Q[k] sigma_Q[k-D]
- t_i[k] = sigma_Q[k] sigma_I[k-D] - sigma_I[k] sigma_Q[k-D]

and V_D[n] is the sum of t over the newest 512 samples. Its size is taken as
``|V| = max(|V_r|, |V_i|) + (min(|V_r|, |V_i|) >>> 1)``, at most 1536. The veto
is set when \|V_32\| or \|V_64\| reaches 4 ``WIFI_VETO``, so the register keeps
the scale of a sum over 128 samples. Since 4 ``WIFI_VETO`` is a multiple of
4, that is the same as floor(\|V\| / 4) reaching ``WIFI_VETO``, and the block
keeps each size as that 9-bit quotient (at most 384). The sample that leaves
the window is the output of the 512-lag line.

A single tone correlates at both lags. The short training field's tones lie
at multiples of 1.25 MHz and cancel at both. Two BLE tones 4 or 6 MHz apart
keep a correlation of 0.81 at lag 32, and after the sign limiter their
\|V_32\| settles between 442 and 664 on the BLE channel grid.

The window spans exactly one period of the long training field, so inside the
field V is nearly constant and close to the sign correlation of the
whole long symbol, whose linear value at lag 32 is 0.10. A window of 128
samples sees a quarter of the symbol, whose local correlation at lag 32
reaches 0.36, and the limiter adds to that at the band centre (channel 7),
where the field does not turn against the I and Q axes. With that window a
preamble on channel 7 needed a threshold of 133 to pass, while some tone
pairs were rejected only up to 59, so no threshold served both.

The preambles of every Wi-Fi channel pass with ``WIFI_VETO`` of 40 or more.
Tone pairs alone raise no ``wifi_det`` at any threshold up to 511, and so, with
the long-field window below, no ``wifi_ltf`` either. Without the window they
were rejected only up to 102, a bound set by the 380 samples after the tones end,
in which the 512-lag metric still passes on the tones left in its window while
the veto decays. The sweep behind these figures is listed in *pdet design
review*. A single BLE tone sets the veto
130 to 230 samples after it starts, and the veto clears 340 to 420 samples
after it ends.

Qualification and plateaus
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lag's window is full once 2L samples have been accepted since enable
(n - k0 >= 2L - 1). A sample qualifies at lag 128 when the detector is
enabled, the window is full, R_128 >= ``WIFI_RMIN128``, the metric passes and
the veto is clear. It qualifies at lag 512 under the same rules with the
512-lag values, and also needs 4 R_512[n] >= R_old, where R_old is the oldest
of 16 values of R_512 stored at the samples with n mod 32 = 31, as the queue
stands before the sample's own value is stored (entries are zero at enable). A strong frame that ends while a weaker one continues leaves P_512 high
for up to 512 samples while R_512 already holds only the weak samples; the
stored power rejects that tail.

The 128-lag counter counts consecutive qualifying samples and clears on any
other sample. ``wifi_det`` is raised when it reaches ``WIFI_PLATEAU.STF``. The
512-lag counter counts samples that qualify at lag 512 and not at lag 128, and
clears on any other sample, because the short training field also repeats at
512 samples. Both counters saturate at 2047, and a length of zero never
matches.

``wifi_ltf`` is raised when the 512-lag counter reaches ``WIFI_PLATEAU.LTF`` at
a sample that lies at most 2,560 samples (16 us, the length of both training
fields) after a sample that raised ``wifi_det``. The window is counted in
accepted samples by a counter of its own, which a sample that raises
``wifi_det`` loads again. A preamble's long training field starts 1,280
samples after its short one, and ``wifi_ltf`` follows ``wifi_det`` by
1,883 + ``WIFI_PLATEAU.LTF`` - ``WIFI_PLATEAU.STF`` samples, to within about 40
(1,579 to 1,618 with the cases' lengths). The window therefore holds a real
long training field whenever ``WIFI_PLATEAU.LTF`` exceeds ``WIFI_PLATEAU.STF`` by
no more than 630.

A long training field gives one ``wifi_ltf``. With ``WIFI_PLATEAU.LTF`` below
about 192, the short field's repetition at lag 512, which continues about 190
samples into the long field, can give a second one about 800 samples early, as
it did without the window. Each pulse in the window is reported.

The window is empty after reset and while the detector is disabled, so after
an enable, with ``WIFI_CTRL`` bit 1 clear, no ``wifi_ltf`` can be raised until
a ``wifi_det`` has been. A write
of 1 to ``WIFI_CTRL`` while the detector is enabled is no new enable and leaves
the window as it is. A detector that is enabled in the middle of a frame
reports neither event for that frame, with bit 1 clear, unless at least ``WIFI_PLATEAU.STF`` of
its short-field samples qualify after the 128-lag window has filled, 255
samples after the enable. The window does not depend on the ``EVENT`` bit of
``wifi_det``, which software may clear at any time.

Because ``wifi_ltf`` needs ``wifi_det`` with bit 1 clear, a frame whose short field does not
raise ``wifi_det`` raises no ``wifi_ltf`` either. That happens below 18 rms (for
21 of 208 frames at 16 rms and for all but one at 12 rms), where the long field
alone still passed at lag 512 without the window. It also happens whenever
``WIFI_PLATEAU.STF`` is zero or longer than the longest 128-lag plateau of a
short field (about 1,050 samples).

``WIFI_CTRL`` bit 1 (long field alone, reset 0) lifts the window for software
that wants such frames. While it is set, ``wifi_ltf`` is raised whenever the
512-lag counter reaches ``WIFI_PLATEAU.LTF``, inside the window or not. The
bit removes only the window term of that rule, so the rest of the detector
(products, window sums, veto, qualification and both plateau counters) is the
same either way, and the rule is that of release 1.1. While the bit is clear,
the window rule above holds, so software that never writes the bit sees no
change. The window counter runs as before either way, and the bit changes
neither plateau counter nor ``wifi_det``. The counter reaches the length at
the one sample whose count becomes ``WIFI_PLATEAU.LTF``, so a plateau gives one
pulse even where the counter saturates at 2047. With the bit set, a detector
enabled in the middle of a frame can report the frame's long field without
its short one once the 512-lag window has filled, and a length more than 630
above ``WIFI_PLATEAU.STF``, which the window cuts off, is reported.

The bit is read where the 512-lag counter is compared with
``WIFI_PLATEAU.LTF``. A write takes effect at the first ``clk`` edge after the
``aclk`` edge that writes it, so the compare at that edge and every later one
uses the new value, including the compares of samples that were accepted
before the write and are still in the pipeline. Written while the detector is
enabled, the bit is no new enable and leaves the counters and the window as
they are. A 512-lag plateau that has already passed ``WIFI_PLATEAU.LTF`` when
the bit is set raises nothing more. The bit is kept while the detector is
disabled and takes effect again at the next enable. A reset of ``aresetn``
alone clears it along with every other register, and a reset of ``rst_n``
alone leaves it, so that the detector reports long fields alone again from the
first sample accepted after the reset. A write with ``axi_wstrb[0]`` low
leaves bits 1 and 0.

With the bit set, the detector gives up the window's protection. Without the
window the model raised a false ``wifi_ltf`` in 9 of 2,048 three-packet and 10
of 2,048 four-packet trials of simultaneous BLE packets (below), tone pairs
raised one above a ``WIFI_VETO`` of 102 (Tone veto), and bursts and tone pairs
that start just after a real frame raised a second one 2,900 to 4,060 samples
after its detection. The model with the bit set gives the events of the model
without the window for every sweep frame and for all 3 x 2,048 trials of
simultaneous packets, so those figures hold for the bit. With the bit set,
the tone pairs of the sweep raise no ``wifi_ltf`` at a ``WIFI_VETO`` of 102
(one pair of 600 at 103, 125 at 150), and 71 of 76 bursts after a frame
raise a further one outside the window, in the model and on the RTL
(``+test=ltf_sweep``).

Simultaneous BLE packets
~~~~~~~~~~~~~~~~~~~~~~~~

Three or four BLE packets on the air together can pass the 512-lag metric
without a short training field. In the trials that were examined, the packets
sent bits that repeat every three bits (480 samples, close to the lag of 512),
so the 512-lag metric passed for several hundred samples while the 128-lag
metric did not, and the sum of the packets kept \|V\| / 4 at 60 to 64, under the
veto threshold of the cases. Without the window, the model raised a false
``wifi_ltf`` in 0 of 2,048 two-packet, 9 of 2,048 three-packet and 10 of 2,048
four-packet trials, on random channels with random access addresses, starts
within 8 us of each other and 8 payload bits. No trial raised ``wifi_det``, so
with the window none of them raises ``wifi_ltf``.

The same bursts, and tone pairs with ``WIFI_VETO`` of 150 or more, that start
just after a real frame fall inside the window of that frame's ``wifi_det``. A window of 4,095 samples still
let them raise a second ``wifi_ltf`` about 2,900 to 4,060 samples after the
detection, and the window of 2,560 samples closes before that.

Offset angle
~~~~~~~~~~~~

At the sample that raises ``wifi_det``, the detector takes that sample's P'
of lag 128 and reports ``wifi_cfo`` = angle(P'_r, P'_i, 16). The offset is
wifi_cfo / 2^16 / 0.8 us, so one unit is 19.07 Hz. The band centre is
2442 MHz, which puts every Wi-Fi channel centre (2412 + 5k MHz) a multiple of
1.25 MHz away, where the 0.8 us lag cancels it.

Ring
----

The ring holds samples two to a word in eight 256x48 banks. Sample p lies in
word p[11:1] at half p[0], with the earlier sample in bits 23:0 and I above Q.
Word w (11 bits) is in bank w[2:0], row w[10:3]. A word is written when its
second sample is accepted. A replay read, at most one a cycle and always to
the next word, takes its bank first, and the colliding write waits one cycle.
The reader issues no read in the cycle in which it accepts a start. Without
that gap a read from the old replay, then the first read of the new one,
could both meet the same waiting write, which the next word would then
replace, so a live word would be lost without an error. With it a write waits
at most one cycle.

The read pipeline is: read decision, bank address and enable flops, SRAM
access, capture register beside the macro, a first mux level registered for
each bank pair in its channel, the second level and realignment, a central
buffer of six beats, and for each port a skid register and the output
register. Reads are issued against free space in the central buffer, counting
reads in flight, and six entries sustain one beat a cycle.

Replay, its window and its errors are specified at the ports in *pdet
interface*, section Replay.

Arbiter
-------

The state register holds three state bits and one parity bit, and every code
word has odd parity. Because the vector has even length, all-zeros and
all-ones are both non-code words, so a common-mode failure is caught too.
Reset loads the idle code word. A checker XOR-reduces the register every
cycle. A non-code word clears the grant and ``ant_sel`` registers at the next
edge, sets the sticky error on ``ant_err``, and returns the state to idle.

Memories
--------

All twelve memories are single-port macros of the kit behind a wrapper that
ties ``A_DLY`` high, the BIST inputs low and the bit mask high, and holds
``A_MEN`` low in ``test_mode``.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
   * - ``u_ring.u_bank0`` to ``u_bank7``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
   * - ``u_wifi_det.u_lag128``, ``u_lag512``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
   * - ``u_wifi_det.u_win128``, ``u_win512``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78

Each lag and window line is accessed with at most one read and one write
every two samples, two entries to a word.

Outline
-------

The block is a 3:2 rectangle of 2,556.96 x 1,704.78 um (4,359,054 um2), with
the ring's eight macros in the north-east corner and the four Wi-Fi lines in
the south-east corner. Releases 1.0 to 1.5 had 2,727.36 x 1,818.18 um
(4,958,832 um2, the limit on the die area). The outline holds the cells and
macros at 72.5% of the core at placement. Its derivation, the pin windows and
the power grid are given in *pdet floorplan and clocking*, section Floorplan,
and the pins in the pin table of *pdet integration notes*.

