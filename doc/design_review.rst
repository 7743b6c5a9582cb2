Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. A second round of cases was taken from a later
reading of the plan. Each finding below changed the plan as stated, and each
has its own testbench run or flow run. Bench runs are named by their
``+test`` argument, and the cases they replay are in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The lag and window lines hold undefined or stale words after power-up
       or reset. For the first W samples the window sums subtract terms that
       were never added, so P and R keep an offset until the next reset, and
       ``wifi_det`` is unknown in a four-state simulation.
     - high
     - A fill counter per line, cleared by reset and by the detector's
       enable, forces the leaving terms to zero and holds off qualification
       until the windows are full.
     - ``test=resets`` (``rst_n`` in mid-traffic, then a preamble detected at
       the model's index and offset); the four-state reset simulation
   * - R2
     - A registered ``*_rp_ready`` cannot serve a valid/ready source at one
       beat a cycle. The block either loses a beat or halves the rate.
     - high
     - The ready pin also drives the load enable of the 49 replay output
       flops, and a skid buffer stands behind them.
     - ``test=replay`` (random stalls, every beat once and in order);
       ``test=workload`` (``replay_samples_per_kcycle``); placed timing of the
       ready path
   * - R3
     - A steady tone (a run of equal BLE bits, a constant tone extension)
       gives abs(P) = R at every lag, so the Wi-Fi radio wakes on BLE
       traffic.
     - high
     - A tone veto correlates the sign bits at a lag of 64 samples over 128
       samples, where the short training field cancels.
     - ``test=ble`` (case ``ble_tone``, no ``wifi_det``); ``test=wifi``
       (short training fields on several channels still detected)
   * - R4
     - The short training field also repeats at 512 samples, so the 512-lag
       counter reaches any length that the long training field reaches,
       8 us earlier.
     - high
     - The 512-lag counter runs only while the 128-lag metric does not
       qualify.
     - ``test=wifi`` (case ``wifi_legacy``, ``wifi_ltf`` inside the long
       training field only)
   * - R5
     - A half-band filter passes the adjacent BLE channel at -6 dB and
       decimation folds it in band, so a stronger neighbour captures the
       discriminator.
     - medium
     - A 33-tap channel FIR (passband to 0.6 MHz, stopband from 1.4 MHz)
       decimates from 8 to 4 Msps ahead of the discriminator.
     - ``test=ble`` (case ``ble_adjacent``, channel 37 with a 10 dB stronger
       signal 2 MHz away)
   * - R6
     - With the band centre at 2441 MHz the Wi-Fi channel centres lie
       0.25 MHz off a multiple of 1.25 MHz, so the offset reads -250 kHz for
       a frame with none.
     - medium
     - The band centre is 2442 MHz.
     - ``test=wifi`` (case ``wifi_channels``, channels 1, 6 and 13 with and
       without an offset)
   * - R7
     - An asynchronous clear of one domain, not timed against the other
       clock, can change the arbiter's priority input as its state loads,
       leaving a non-code word and a false ``ant_err``.
     - medium
     - The raw reset reaches only its synchronizer, and the synchronized
       reset is applied synchronously to every flop of the domain.
     - ``test=resets`` (each reset alone at both phases of the 2:1 ratio, no
       false error); the crossings check on the final netlist
   * - R8
     - After a reset, ``now`` restarts, and a pointer into samples never
       captured passes the window test and replays unknown data.
     - medium
     - A saturating count of samples accepted since reset also bounds the
       window.
     - ``test=replay`` (pointers before the first sample after reset and
       from before a reset raise ``rp_err``)
   * - R9
     - While only ``rst_n`` is low, a write whose action lies in the ``clk``
       domain is answered OKAY, and a one-``aclk`` injection pulse makes two
       non-code words.
     - medium
     - Such writes complete with SLVERR and no effect, and the injection is
       a one-``clk`` pulse from an edge detector.
     - ``test=arbiter`` (SLVERR during ``rst_n``; each single-bit injection
       gives exactly one grant drop)
   * - R10
     - With the SRAM clock only 0.7 ns early, the macros' input hold fails,
       and the read budget left out the capture flop's setup.
     - medium
     - The SRAM clock branch leads by about 1.1 ns at the slow corner, and
       each write-data and address driver feeds the banks through a pair of
       ``sg13g2_buf_2``.
     - Clock-tree and placed timing at the slow and fast corners at every
       SRAM pin; the hold-buffer share check
   * - S1
     - A strong Wi-Fi frame ends while a co-channel frame 30 dB weaker
       continues. P_512 still pairs strong samples with weak ones while
       R_512 holds only weak ones, so the 512-lag metric passes for nearly
       500 samples and raises a false ``wifi_ltf``.
     - high
     - A sample qualifies at lag 512 only if 4 R_512 is at least the value
       of R_512 stored about 512 samples earlier (a queue of 16 values,
       one every 32 samples).
     - ``test=wifi`` (case ``wifi_tail``)
   * - S2
     - A replay restart breaks the rule that reads go to the next word. The
       old replay's read and the new replay's first read can meet the same
       waiting write in adjacent cycles, and the next word then replaces it,
       so a live word is lost without an error.
     - high
     - A write that has already waited one cycle goes before the read. The
       ring model includes a restart by the granted radio.
     - The ring model; ``test=replay`` (restart whose first read meets a
       waiting write)
   * - S3
     - The fate of beats not yet taken at a stop or a restart was open, so
       old beats could come first in the next replay.
     - medium
     - Loss of grant, an error or a new start discards every old beat,
       valid may fall without ready, and every beat taken from the second
       cycle after the start belongs to the new pointer.
     - ``test=replay`` (restart and grant loss with beats waiting)
   * - S4
     - Two BLE tones 4 or 6 MHz apart give 0.81 at the 128 lag but only 0.31
       at the 64 lag, so they pass the tone veto and raise ``wifi_det``.
     - high
     - A second sign correlation at a lag of 32 samples, with a veto on
       either lag.
     - ``test=wifi`` (case ``two_tones``)
   * - S5
     - The veto threshold that rejects two tones 4 or 6 MHz apart and still
       passes every long training field lay only between 122 and 126, and a
       long training field on channel 7, at the band centre, was vetoed at
       124. The 128-sample window sees a quarter of the 512-sample long
       symbol, whose local correlation at lag 32 reaches 0.36 (0.10 over the
       whole symbol), mostly in V_r. At 0 Hz the field does not turn against
       the I and Q axes, so the sign limiter's error follows the carrier
       phase with a period of 90 degrees: a noise-free field gave \|V_32\| of
       97 to 124 at 0 Hz, highest at 45 degrees, against 100 to 117 at 5 MHz.
     - medium
     - The sign correlations sum over 512 samples, one period of the long
       training field, with the 512-lag line supplying the leaving sample.
       ``WIFI_VETO`` is compared with \|V\| / 4. Preambles on channels 1 to 13
       with offsets of 0, +40, -60 and +100 kHz pass from 43, and tone pairs
       on the BLE grid are rejected up to 102. The cases program 66.
     - ``test=wifi`` (case ``two_tones``); ``test=center`` (case
       ``wifi_center``, three channel-7 preambles, each raising
       ``wifi_det``, runs R9 and R10 at 9d56c6c and 101e162, R11 at 16ba275 and
       R13 at 830a25d);
       ``model/sweep.py veto``

Open weaknesses
---------------

The reference model was swept over about 190 signals beyond the cases
(preambles on six channels with four offsets, 54 tone pairs, two to four
simultaneous BLE packets, Wi-Fi data). After the fix of S5,
``model/sweep.py`` sweeps the veto over 832 preambles and 2,400 tone pairs
(``veto --seeds 16``) and the simultaneous packets over 2,048 trials of each
size (``multi --trials 2048``). The weakness below was open until release
1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 48

   * - #
     - case
     - severity
     - status
   * - W1
     - Three or four simultaneous BLE packets look wideband, and where their
       bits repeat every three bits, close to the lag of 512, the 512-lag
       metric passes for up to 509 samples. In the three failing trials
       that were examined, \|V\| / 4 stayed at 60 to 64, under the threshold
       of 66. A false ``wifi_ltf`` followed in 0 of 2,048 two-packet, 9 of
       2,048 three-packet and 10 of 2,048 four-packet trials. With the
       128-sample veto at 124 it followed in 9, 9 and 5 of 256, and two
       two-packet trials also raised ``wifi_det``. A threshold of 60 still
       left 5 and 6 of 2,048.
     - medium
     - Fixed in release 1.2 by the long-field window (*pdet specification*,
       section Qualification and plateaus): ``wifi_ltf`` only within 2,560
       samples after a ``wifi_det``. No trial raised ``wifi_det`` (longest
       128-lag run 476 of the 640 programmed), so the model now gives 0 of
       2,048 for each size (``model/sweep.py multi --trials 2048``). The
       patched bench's ``test=false_ltf`` replays the 19 failing trials and
       16 more: 19 false ``wifi_ltf`` on the RTL of release 1.1, 0 on the
       patched RTL and on the ECO's netlists.

Review of the long-field window
-------------------------------

The window was reviewed from the specification alone by working concrete
cases through it in the reference model, with the cases' thresholds. The
first draft had a window of 4,095 samples. The findings below, and the changes
they caused, are part of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 48

   * - #
     - case
     - severity
     - status
   * - L1
     - A legacy preamble on channel 6 from sample 400 raises ``wifi_det`` at
       1,277 and its own ``wifi_ltf`` at 2,860. A four-packet burst (trial
       24243) that starts just after the frame reaches the long-field length
       at 5,143, 3,866 samples after the detection, inside a window of 4,095,
       and raises a second, false ``wifi_ltf``. Trials 25680 and 24766 did
       the same at 4,060 and 4,048; a tone pair at 2420 and 2424 MHz did at
       2,949 with ``WIFI_VETO`` of 150 or more.
     - medium
     - Fixed: the window is 2,560 samples, the length of both training
       fields. ``model/sweep.py after`` plays the 19 failing bursts and a
       tone pair at four starts after a frame: a further ``wifi_ltf`` in 71 of
       76 without a window, 11 of 76 with 4,095 and 0 with 2,560. The
       frame's own ``wifi_ltf`` is lost in 15 of 76 in every variant, where
       the burst overlaps the long field.
   * - L2
     - The window ties ``wifi_ltf`` to ``wifi_det``. Frames whose short field
       is too weak for ``wifi_det`` lose the ``wifi_ltf`` that the long field
       alone raised before. Of 208 preambles on channels 1 to 13 at each
       level, 198 lose it at 8 rms, 208 at 10, 207 at 12, 127 at 14 and 21
       at 16 rms (``model/sweep.py frames``). ``WIFI_PLATEAU.STF`` of zero or above the longest short-field
       run (about 1,050) silences ``wifi_ltf`` too.
     - medium
     - Accepted at release 1.2 and stated in the specification. Release 1.4
       adds ``WIFI_CTRL`` bit 1, which lifts the window, so software that
       needs such frames sets it. With the bit set the model gives release
       1.1's events for all 1,248 sweep frames, and the bench's 52 frames at
       14 and 16 rms raise 52 ``wifi_ltf`` (30 with the bit clear), each at
       the model's sample (``+test=ltf_alone``).
   * - L3
     - With ``WIFI_PLATEAU.LTF`` of 150 or 1, a clean frame raises
       ``wifi_ltf`` twice, the first about 800 samples early from the short
       field still in the 512-lag window. The interface said one pulse for
       each long training field, the first draft "however many times".
     - low
     - Stated in the specification: one pulse for each long field with
       lengths from about 192, and every pulse in the window reported. As
       before the window.
   * - L4
     - "2L - 1 samples after the enable" did not say which lag; read with L
       = 512 it predicts no detection for an enable 200 samples into a
       frame, which the model detects.
     - low
     - The text names the 128-lag window, 255 samples after the enable.
   * - L5
     - The window's unit (samples or cycles), its counter, a write of 1 to
       ``WIFI_CTRL`` while enabled, and the delay of ``wifi_ltf`` at its pin
       were not stated, so the 2,560th sample could not be verified.
     - low
     - Stated: accepted samples, a counter of its own loaded at each
       ``wifi_det``, no new enable, and the delay of ``wifi_det``.

These cases held: the window's edge (with the first draft's window, a long
field 4,094 and 4,095 samples after the detection reported, 4,096 and 4,097
not; the unit tests hold the edge of 2,560 in the same way); ``wifi_det`` and the long-field count never meet at
one sample; clean frames on channels 1, 6, 7 and 11 (gap 1,582, as before);
``WIFI_PLATEAU.STF`` of 1 or 2 with ``WIFI_PLATEAU.LTF`` of 1 to 629 (largest
gap 2,509); back-to-back frames with gaps of 0 and 1,600 samples; enables 0
to 700 samples into a frame (both events) and during the long field (none);
disable, ``rst_n`` and ``aresetn`` in the window; the ``EVENT`` bit cleared;
the index wrap (``wifi_ltf`` 1,582 samples after a detection at 2^32 - 123);
gaps in ``rf_valid``; isolated bursts (0 of 2,048) and isolated tone pairs at
``WIFI_VETO`` 66 to 511. The unit tests of the model build their plateaus
by hand (``model/test_model.py``).

Review of the spare cells and port buffers
------------------------------------------

The spare-cell and port-buffer plan was reviewed from the requirements, the
floorplan manual and the interface alone, before the layout of release 1.3.
The reviewed draft had 42 clusters of four flops and 29 gates on a 9 x 6
grid, a reach of 320 um to a cluster's centre, and port buffers left
``PLACED``.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 48

   * - #
     - case
     - severity
     - status
   * - P1
     - A fix the size of release 1.2's change (12 flops, about 170 gates)
       in the Wi-Fi detector: at (1900, 700) three clusters lay in reach,
       12 flops and 81 gates. The draft held one flop to 6.75 gates against
       one to 14 in that change, and one ``mux2`` a cluster, which a flop
       behind a clock gate needs as its hold path.
     - high
     - Changed: 39 gates a cluster, three of them ``mux2``, and a denser
       10 x 7 grid, 56 clusters and 41,963 um2 in all. One cluster, 4 flops
       and 39 gates, is wholly in reach of every point (``make
       check-spares`` prints the fewest). A fix of release 1.2's size takes
       five clusters, the fifth 439 um away at the median and 818 um at
       worst; the manual states it, and it stays open.
   * - P2
     - The scan stitching removes buffers and inverters left without a
       load; spare ``inv_2``, ``buf_2`` and ``buf_4`` have open outputs.
     - medium
     - Held: that clean-up follows only nets that left a scan data pin,
       which no spare gate is on. The final layout holds every spare cell
       (``make check-spares``, release 1.3).
   * - P3
     - Port buffers at pins beside a replay port region could be drawn back
       by legalization or the placement improvement; unfixed buffers move
       at every later step.
     - medium
     - Changed: the buffers are placed on free sites next to their pins and
       held ``FIRM``. The draft's first run showed the problem: legalization
       and the improvement had moved ``ant_err``'s buffer 127 um and the
       first mux step had moved a ``scan_out`` buffer into a ring channel.
       ``make check-pins`` bounds every buffer at 30 um from its pin.
   * - P4
     - The clock and reset port nets keep a lumped load in the views.
     - medium
     - Reset ports changed: their buffers are placed at the pins too. The
       clock ports first stayed out, but in run R18 the lumped clock port net
       made every input read 14 ps optimistic in setup slack at the slow
       corner with the SoC's driving cell. Since run R19, ``clk`` and
       ``aclk`` each drive one ``sg13g2_buf_16`` root buffer at the pin
       (``post_cts.tcl``), and the judged comparison with the driving cell
       reads 4.0 ps at worst.
   * - P5
     - The memory blocks' deepest rows lie over 700 um from a cluster and
       hold the Wi-Fi datapath.
     - medium
     - Stated in the manual: a fix there needs patch nets of two reaches
       with a spare buffer, or a base-layer change. The check prints that
       distance without judging it.
   * - P6
     - 0.6 ns falls at 315 um, not 320, and a cluster's cells spread about
       its centre, so the draft's bound was optimistic.
     - low
     - Changed: a tenth of the period, 0.625 ns, gives 330 um, measured
       from the point to the cluster's centre and on to its farthest cell.
   * - P7
     - The interface says every output is driven by a flop, but
       ``wifi_cfo[0]`` is constant, and ``axi_bresp[0]`` and
       ``axi_rresp[0]`` read 0.
     - low
     - ``wifi_cfo[0]`` has a buffer at its pin like every output
       (``make check-pins``). The constant outputs are listed in the
       integration notes.
   * - P8
     - The section's counts and shares did not add up (29 gates with the
       buffers counted apart, 1.1% of the placement area).
     - low
     - Rewritten from the layout's own counts.

Review of WIFI_CTRL bit 1 and its metal-only fix
------------------------------------------------

The rule of ``WIFI_CTRL`` bit 1 and the plan of its metal-only fix were
reviewed from the requirements, the specification, the interface and the
floorplan manual alone, before the bench was written. Rows Q1 to Q31 hold
its cases, some joined where one answer serves.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 48

   * - #
     - case
     - severity
     - status
   * - Q1
     - The interface said that ``wifi_ltf`` never comes without a
       ``wifi_det``, which the bit contradicts.
     - high
     - The interface's Wi-Fi detection now states both settings.
       ``+test=ltf_alone`` plays weak frames whose short field raises no
       ``wifi_det`` and checks every ``wifi_ltf`` against the model.
   * - Q2, Q11
     - Specification sentences that need ``wifi_det`` first held only with
       the bit clear; a mid-frame enable and a long-field length more than
       630 above the short one were not covered.
     - medium
     - Qualified in the specification. The bench enables the detector in a
       frame's short field with the bit clear and set (case
       ``ltf_alone_writes``). ``+test=ltf_lengths`` (case ``ltf_alone_late``)
       sets ``WIFI_PLATEAU.STF`` to 1 and the long length to 680, 681 and
       700: with the bit clear the field that reaches it 2,560 samples after
       ``wifi_det`` is reported and those at 2,561 and 2,580 are cut off,
       with it set all are reported at the model's sample. More than 630
       above is not enough to leave the window (679 above stayed in), and a
       real long field's plateau ran to at most 704 samples in the sweep's
       frames.
   * - Q3
     - "As in release 1.1" did not say what the bit undoes.
     - medium
     - The specification states that only the window term goes; the model
       with the bit set gives release 1.1's events for every sweep frame
       and all 3 x 2,048 multi-packet trials.
   * - Q4
     - Software that writes ones to unlisted bits sets the bit from 1.4 on,
       and ``ID`` is unchanged.
     - medium
     - Stated in the interface's Registers, with the read-back that tells
       the releases apart. The locked bench does this: its register test
       writes random data to ``WIFI_CTRL`` and expects bit 1 to read 0, so
       it failed on 1.4 (run B4, listed as a miss of that release). From
       release 1.5 the bench's register model holds both bits.
   * - Q5
     - The edge at which a write first acts, against samples in the
       pipeline, is stated but not tested to the cycle.
     - medium
     - ``+test=ltf_edge`` (case ``ltf_alone_edge``) writes with the stream
       running, timed to the ``clk`` edge, from the crossing to 15 samples
       after it, for a set, a clear and ``WIFI_PLATEAU.LTF`` of 2047. All
       three change the crossing's compare for a write whose first edge
       takes a sample up to 11 after it and never later, and ``wifi_ltf``
       comes 12 cycles after its sample, as ``wifi_det`` does. So 11
       accepted samples see a new value at the pins. The interface's nine
       samples in the detector's pipeline do not say how many lie before
       it, so the test holds the three kinds to one edge, not to a number.
   * - Q6, Q7
     - A length of 2047 or 2046 might pulse on every saturated sample; a
       length of 0 or 1 gives pulses two cycles apart.
     - medium
     - The specification states one pulse per plateau (the compare is the
       count becoming the length). ``+test=ltf_lengths`` (case
       ``ltf_alone_lengths``) plays long fields whose plateaus hold the
       counter at 2047 for over 1,100 samples: with the bit set one pulse
       per plateau at lengths 1, 2046 and 2047 and none at 0, each at the
       model's sample, and a real frame at length 1 gives one for each of
       its three plateaus.
   * - Q8, Q9, Q10
     - The protections that the bit gives up were listed for BLE packets
       only, and their figures were inferred.
     - medium
     - The specification lists all three. The model and the bench replay
       the 35 trials of ``ble_false_ltf`` with the bit set: 19 false
       ``wifi_ltf`` (9 three-packet and 10 four-packet), 0 with it clear.
       ``+test=ltf_sweep`` plays 151 of the veto sweep's 600 tone pairs
       with the bit set (``ltf_alone_tones``): 0 ``wifi_ltf`` at
       ``WIFI_VETO`` 102, 125 at 150, and 1 at 103 from the one pair of the
       600 that passes there. It plays the 76 bursts and 16 tone pairs after
       a frame (``ltf_alone_after``): 71 ``wifi_ltf`` outside the window at
       66 and 16 at 150, as without the window. Each matches the model at
       its sample (figures ``tone_ltf_alone`` and ``after_ltf_alone``).
   * - Q12
     - Each reset alone, and a write during ``rst_n``.
     - low
     - ``+test=ltf_alone``: ``rst_n`` alone keeps the bit, ``aresetn`` alone
       clears it, and a write held through ``aresetn`` is the first accepted
       after the reset and acts.
   * - Q13
     - ``axi_wstrb`` and unaligned addresses.
     - low
     - ``+test=ltf_alone`` writes with ``axi_wstrb[0]`` low in both
       directions. Unaligned addresses are the release's rule (SLVERR),
       held by the locked bench's register test.
   * - Q14
     - A lone ``wifi_ltf`` carries no time.
     - low
     - As before: its delay from the sample that completes the count is
       fixed (interface, Wi-Fi detection).
   * - Q15
     - The floorplan manual said a spare flop's ``RESET_B`` moves to the
       reset net, cited a wrong section, and said "placed beside".
     - low
     - Mended: every register resets synchronously, so the reset enters on
       D and ``RESET_B`` stays tied.
   * - Q16
     - One repeater might not bring the bit within reach of the Wi-Fi side.
     - high
     - The script adds spare buffers until every part is within 330 um.
       In the layout one ``buf_4`` (cluster x4y2) splits the bit's net, and
       the longest patch net is 254 um of wire.
   * - Q17, Q18, Q29
     - No repair runs after the ECO; the crossing from ``aclk`` to ``clk``
       and hold at the coincident edge.
     - high
     - Sign-off timing of the ECO's layout, both modes and every corner,
       met with no new exception (runs R21 and R22).
   * - Q19
     - "Metal-only" must be checked, against the rebuilt release.
     - high
     - ``[frozen]`` keeps base layers, fill, clock tree, ports, pins, pin
       order and outline and holds the layers above Metal5, against the
       final DEF that ``make`` rebuilds exactly as in runs R19 and R20.
   * - Q20, Q28
     - Antennas with no diode, and routing across the passages.
     - medium
     - The routed patch has no antenna violation and no router violation;
       DRC and LVS are clean at sign-off.
   * - Q21, Q22
     - Points found by simulation could differ in corner cases; the reset's
       polarity.
     - medium
     - The ECO's routed netlist is proved equal to the patched RTL, by name
       and against the reference, in CI and at sign-off.
   * - Q23
     - Equivalence of a spare flop with another name.
     - medium
     - The copy for the proof names the used spare after its register; the
       sign-off's own check pairs it by behaviour. Against release 1.3's
       RTL the proof stops on that unpartnered flop.
   * - Q24
     - The used flop must be on the ``aclk`` tree.
     - medium
     - The script traces each spare flop's clock pin to its port and takes
       only those on ``aclk``.
   * - Q25
     - Scan: the used flop must stay in its chain; the test patterns change.
     - medium
     - The scan shift simulation runs through every chain of the ECO's
       netlist. No pattern generator was run (as for every release).
   * - Q26
     - The spare check must read the ECO's record.
     - medium
     - It does (``--used``): counts stay judged, and each used kind's stock
       left is judged against the reach (284 um worst, ``or2_1``).
   * - Q27
     - The ECO must take the release's final database, and nothing may add
       cells after it.
     - medium
     - ``eco-spares`` reads the final database; ``eco-final`` only reports
       and writes the GDS. ``cells_added``, removed and resized are 0.
   * - Q30
     - The new crossing must be a synchronous one.
     - low
     - The sign-off's crossing check passes with no new entry; ``aclk`` and
       ``clk`` are timed together as before.
   * - Q31
     - The plan named no patch, test or configuration.
     - high
     - ``eco/`` holds the RTL and test patches, ``signoff/pdet_eco.toml``
       the configuration.

Review of the spares in the memory blocks and the overflow fix
--------------------------------------------------------------

The plan for spare cells inside the memory blocks and for a global route
without overflow was reviewed from the requirements, the floorplan manual and
the congestion picture, report and run record of run R19 alone. The reviewed
draft had ten channel clusters measured by Manhattan distance, grid clusters
of four flops, partial placement blockages of 45% at two corners and a second
full global route after the repairs. Rows M1 to M15 hold its cases.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 48

   * - #
     - case
     - severity
     - status
   * - M1
     - Reach was measured in Manhattan distance through the macros. A point
       of the 128 channel's top row counted a grid cluster north of the lag
       line 227 um away, which a patch net reaches only round the line
       (683 um); a point of the upper ring channel counted the lower
       channel's cluster.
     - high
     - Fixed. The placement takes a cluster only where an L-shaped path to
       the point passes no macro, and ``make check-spares`` measures every
       kind's distance by route around the macros on a 5 um grid. With the
       128 channel's west flop marked used, every row still has an unused
       flop within 320 um by route (R24's layout).
   * - M2
     - A channel cluster holds one cell of each kind, and the next cluster
       stood 491 to 540 um away, so a fix needing two flops or two muxes in a
       channel had no hop for a spare buffer.
     - high
     - Fixed. Each channel cluster stands within reach of another cluster,
       and the spare check judges that distance by route. The channels take
       15 clusters in place of 10.
   * - M3
     - Spare area: ten channel clusters took the total to 44,993 um2, 1.98%
       of the cell area, and any more would pass 2%.
     - high
     - Fixed. A grid cluster holds three flops in place of four, about one
       flop to 14 gates as in release 1.2's change. With 15 channel clusters
       the spare area is 42,952 um2.
   * - M4
     - The sweep's stated result contradicted its own rule: a cluster must
       stand near the column gap, and the Wi-Fi channels' second cluster does
       not stand at the east end.
     - medium
     - The manual now describes the result of the sweep as run, a cluster
       every 300 um or so, one at the west column's east end.
   * - M5
     - The 330 um reach rests on the flow's light wire estimate and cannot
       serve the SRAM read and write paths in the channels.
     - medium
     - Stated in the manual: a fix is timed at sign-off before it is taken,
       and paths with little slack may not afford two patch nets of full
       reach. Not tested, since no fix is made.
   * - M6
     - The manual put a TopMetal1 strap over the east passage; the last strap
       stands at x = 2,692 to 2,698 um, so the passage rows drew no via stack.
     - medium
     - Corrected. The passage blockage stays to keep cells out of the
       passage, where none stood in release 1.3.
   * - M7
     - R19's report has no edge in the east passage or at the 128 lag line's
       corner, and the manual's figures named no run.
     - medium
     - The run record gives the trial layouts G7 to G18 with their overflow,
       the passage's among them.
   * - M8
     - ``rows.tcl`` cuts the rows under every placement blockage that is not
       a macro's, so the 45% blockages emptied their areas.
     - medium
     - Confirmed (446 rows cut against 364). The corner blockages are plain
       ones and the manual says that their rows are cut.
   * - M9
     - The second full global route was not gated, and its guides would not
       match the repairs' timing.
     - medium
     - The second route is gone. ``make check-overflow`` fails unless the
       last route after the repairs ends with no overflow, in CI and in
       ``make signoff``.
   * - M10
     - The block's share of the 3% drop is not stated, and the two-column
       stacks had not been run.
     - low
     - The specification's limit is the block's, measured from its pins. The
       drop of the release's layout is in the run record.
   * - M11
     - Tie nets can't be wired on Metal1, so a channel cluster uses Metal3,
       the channel's bus layer.
     - low
     - Corrected: the tie nets take Metal2 and short pieces of Metal3 within
       the square.
   * - M12
     - The channel table's denominators were not global-route capacity.
     - low
     - Corrected: about 276 tracks along a channel and 112 upright in 40 um.
   * - M13
     - The clusters stand on the first mux level's line.
     - low
     - Stated: the mux gates give way by a few sites. Timing of the layout is
       signed off.
   * - M14
     - ``scan_out[10]`` stands 1.92 um west of the window lines, inside the
       10 um that its pin window leaves them.
     - low
     - Stated in the manual. The pin has stood there since release 1.0.1 and
       can't move; the floorplan check holds the scan pins west of the lines.
   * - M15
     - R19 left 11 tracks on 10 edges, not 11, and the manual's gate count was
       35 where the table holds 37.
     - low
     - Corrected in the run record and the manual.

Review of the outline of release 2.0
------------------------------------

The plan for the smaller outline of release 2.0 was reviewed from the
requirements and the floorplan manual alone, with the kit's LEF files for
sizes and pitches. The reviewer recomputed the outline, the Wi-Fi window, the
channels, column gap and passages, the pins of each window, the straps and
the spare grid, with a route check of its own on a 5 um grid. Trials G19 to
G23 and the release's layout (run R27) were built while the review ran, so
rows N1 to N7 name the changes made after it. The manual the reviewer read
still held the floorplan check's old target of 63% and the old sentences on
``pins.tcl``, which rows N1 and N2 rest on. Row N8 came later, from reading the sign-off
configuration against the records of release 2.0. Rows N9 and N10 are faults
of release 2.0.1 that directed tests at the ports showed.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 48

   * - #
     - case
     - severity
     - status
   * - N1
     - The requirements fix the outline at RTL freeze at 63% starting
       utilization, and the manual's floorplan check allowed 60 to 66%. The
       new core holds cells and macros at 72.5%, so the check would fail and
       the outline departs from the requirement.
     - high
     - The check's target is ``PLACE_UTILIZATION`` (72.5%) since fac9324, and
       its table in the manual now says so; the check passes on R27 and fails
       at a target of 75.5% (G19's first reading). The departure from the 63%
       of the requirements is the purpose of release 2.0, which asks for about
       75%; the locked die-area limit of 4,958,832 um2 is kept. This row
       said at release 2.0 that the goal of 4,360,000 um2 was added, but no
       configuration held it until release 2.0.1 (row N8). Open as a
       difference from the requirements' outline rule, in the release notes.
   * - N2
     - The manual said that ``pins.tcl`` places every pin at release 1.0's
       position, and every north and east pin of that placement lies outside
       the new die.
     - high
     - The sentences were stale; ``pins.tcl`` derives the windows and moves
       each group into its window in release 1.0's order (fac9324, section
       Pins). ``make check-pins`` holds the pins to the new pin table and to
       release 1.0's edges, layers and order, and failed on two swapped
       Wi-Fi pins and on a sample pin moved to the east edge. Corrected in
       the manual's sections Pins and Finding macros and pins.
   * - N3
     - The block's static drop is measured from its own TopMetal1 pins at the
       typical supply, and the SoC's grid adds its own drop, so the 3% can be
       exceeded at the top.
     - medium
     - The integration notes give the block's drop of R27 and the share left
       to the SoC grid up to the pins, as they did for release 1.5. The
       sign-off measures the drop at the typical corner, as its IR check
       does.
   * - N4
     - "38.52 um from the die's west edge" does not say whether a strap's
       centre or its edge is meant; read as an edge from the core, a strap
       would cover the ring's west edge.
     - low
     - The value is the centre of the first VSS strap from the die's edge
       (R27's DEF: VSS from 38.52 um, VDD from 68.52 um, every 60 um, 15 um
       either side of the ring's west edge at 1,223.52 um). Stated in the
       manual and the integration notes.
   * - N5
     - Grid points that fall on blockages move up to about 60 um, not 30, so
       the 270 um grid rule no longer bounds the reach of 330 um.
     - low
     - Seven points of R27 move 55 to 65 um. The manual now rests the reach on
       the spare check by route, which gives 297 um at worst on R27 (295 um
       to an unused spare of each kind).
   * - N6
     - A grid cluster stands inside the Wi-Fi replay port's region and one
       overlaps the BLE port's region, which are sized for their members at
       0.5 density without them.
     - low
     - Not changed. A cluster adds 686 um2 to regions of about 12,000 um2 of
       members in 24,025 um2, and both ports meet timing in R27. The region
       table's figures are now those of release 2.0 (538 and 507 cells,
       155.0 um).
   * - N7
     - Stale or unsourced figures: die area 4,359,078 for 4,359,054 um2, spare
       share of 1.54% against 1.58% of the placed cells, two of three spare
       flops on ``aclk`` called half, the central buffer "over 1.3 mm" from the
       Wi-Fi pins, routing and scan figures without a run, and the replay
       ready margin of release 1.3.
     - low
     - Corrected in the manual and the notes: the die area, the share named
       as of the final cell area of R27, two of three flops, the distance as
       an estimate, R27 named for the routing, spares and scan figures. The
       replay margin stays as release 1.3's figure, marked so.
   * - N8
     - A claim of a goal with no goal in the configuration. The README, the
       release notes, this manual's Outline section, row N1 and the run
       record said that the sign-off held release 2.0 to a die of at most
       4,360,000 um2, and that R27's SIGNOFF PASS had that goal among its
       checks. No file under ``signoff/`` held it, and R24 and R27 to R29
       all report the same 12 goals, the die area against the locked bar
       of 4,958,832 um2 alone.
     - medium
     - Found by reading the sign-off configuration, the committed report
       excerpts and the README against each other after release 2.0. The
       goal stands in the configuration that the block's sign-off and the
       fix's sign-off both include (9afd9ac). R30, the whole sign-off of the
       unchanged layout, holds it: its goals group passed 13 of 13 items,
       ``4.3591e+06 (at most 4.36e+06)`` among them, one more than R27. The documents now say that R27
       to R29 held the locked bar and 12 goals, and that the die met
       4,360,000 um2 by its figure. The same reading found the README's
       synthesized cell count rounded from the summary line (109,550) where
       the record has 109,546.
   * - N9
     - ``aresetn`` alone resets the configuration at one ``aclk`` edge, while
       each lane runs two more ``clk`` cycles before its clear. A soft sample
       in those cycles with S >= 0 > S[m-1] meets the reset threshold of 0
       and raises a hit on noise, where the lane's threshold was 1500.
     - high
     - The lane's compare takes the configuration's own enable, which the
       reset clears at the same edge as the threshold (fb86a5d). The Wi-Fi
       detector has the same order, but its plateau lengths reset to 0,
       which no count matches. ``test=resets+lane_areset`` (1,440 resets at
       every phase of the decimation instants) failed on 3011908's RTL in
       20 resets (run B5) and passes from release 2.1 on.
   * - N10
     - A replay start in the last cycle of a grant was accepted in the next
       cycle, which reads the grant of the cycle after it. A grant low in
       the accept cycle only was never read, and the replay ran on once the
       grant returned.
     - medium
     - Each start needs the grant of its accept cycle, from a copy of the
       grant register that each replay port keeps (fb86a5d, 06f64e1).
       ``test=replay+replay_gap`` (a start in each of the last four cycles,
       gaps of one and two cycles, both radios, with and without the other
       waiting) failed on 3011908's RTL in the four cases with a one-cycle
       gap and the start in the last cycle (run B5) and passes from release
       2.1 on.

Surviving mutants
-----------------

The sign-off's mutant draw caught 27 of 30 mutants of the whole design and
20 of 20 of the control logic in run R5. Mutant 23 (``test_mode`` stuck at 0
in the enable of the 256x64 memory wrapper) survived there and is now caught
by ``test=testmode``, which holds the ring and the Wi-Fi window lines in test
mode and checks that their contents stay as before (run B1: 28 of 30 and
20 of 20).

Mutant 11 sets bit 4 of lane 2's ``sin_magnitude`` in ``rtl/nco_mixer.sv``
to 1 at the output of the clear multiplexer, so in both of its branches. In
a running lane it adds up to 16 to the sine magnitude, which moves the
correlation by a few units. With the packet of the model's test of direct
steps (AA 0x71764129, lane at 2458 MHz) the design peaks at 760 and the
mutant at 762, so a threshold of 761 gives a hit in the mutant alone.

It survived because no bench case brought lane 2's correlation within a few
units of its threshold from above. ``lane_enable`` tested each lane at its
peak correlation and at one above the largest correlation before the peak.
It now also tests each lane at one above the peak, where no hit is allowed,
and it repeats the peak and the one above it on a second packet per lane
(Test cases, section Cases). One packet is not enough. On the samples of the
former case the mutant changed lane 2's correlation at 103 soft samples, but
neither at the peak (753) nor at the largest value before it (688). In the
new case lane 2 peaks at 756 and 759 on its two packets, and the mutant at
752 and 758, so both of the mutant's hits at the peak are missing. These
values were read in the model with the mutated sine table and agree with a
simulation of the RTL carrying the mutation. The sign-off's run of the
mutant fails ``test=enable`` with exactly those two errors::

    ERROR cycle 8130 (50812500): hit lane 2 time 7559 missing
    ERROR cycle 39690 (248062500): hit lane 2 time 38759 missing

The sign-off's design, bench and mutants groups gave the results below at
three threads, in about 8 minutes each. Both runs drew the same mutants.
Each proved one mutant of each draw equivalent, and each set number 18 aside
under the sign-off's rule for memories and scan mode.

.. list-table::
   :header-rows: 1

   * - commit
     - ``lane_enable``
     - mutant 11
     - whole design
     - control logic
   * - 2e96bac
     - two rounds, 20,800 samples
     - survived
     - 29 of 30
     - 20 of 20
   * - 49f557f
     - five rounds, 52,000 samples
     - caught by ``test=enable``
     - 30 of 30
     - 20 of 20

The mutant below survived in the draw of run B1. The draw on the present
RTL does not contain it, and its number 15 is now a CORDIC bit that the
bench catches.

.. list-table::
   :header-rows: 1
   :widths: 4 40 56

   * - draw
     - mutant
     - status
   * - 15 (B1)
     - ``rtl/ble_lane.sv``: bit 24 of lane 4's ``soft_index`` stuck at 0,
       which is bit 27 of ``ble_hit_time``.
     - Caught by ``make count-wrap``, which presets the sample count a short
       way below bit 27 and below the wrap (*pdet interface*, section Sample
       count and its wrap). With the mutation made in a copy of the RTL the
       run failed with "hit lane 4 time 1151, expected 134218879". The
       sign-off's mutant check does not run that target, because the preset
       names registers inside the design and its mutated netlist is
       flattened, so the sign-off's own count cannot show the catch.

The same run found a fault of the design. Before commit 105e2a9 the lanes
restarted their count modulo 40 at the index 0xFFFF_FFFF, so one
decimation interval was 36 samples, the decimator gave three outputs up to
eight times too large, and every BLE hit after the wrap was reported 16
samples late. The lanes now count on through the wrap.

``make mutant-proof`` compares a lane carrying the mutation with the lane's
RTL from reset, at the lane's outputs, with registers free to differ. On
commit 60e9f94 it gave the verdicts below, each in 74 to 81 s at three
threads. The clear-branch variant is the reading of the mutant that this
table gave before, and its proof is complete, not bounded.

.. list-table::
   :header-rows: 1

   * - variant
     - bit 4 stuck at 1
     - verdict
   * - ``signoff``
     - at the clear multiplexer's output, as the sign-off forms mutant 11
     - differs, ``hit`` in cycle 2,570 after reset
   * - ``clear``
     - in the clear branch only
     - equivalent
   * - ``run``
     - outside the clear branch only (control)
     - differs, ``hit`` in cycle 2,570 after reset
