History ring model
==================

The write and replay rules of the history ring are checked with two explicit
state models in Murphi. ``formal/ring.m`` holds the writer, the banks, the
read port, the window and the grant. ``formal/pipeline.m`` holds the read
pipeline and the output path of one port. Both follow *pdet interface*,
section Replay, and *pdet specification*, section Ring. Where those
documents leave a choice open, the model takes one, and the choices are
listed under Decisions below.

Running the checks
------------------

The targets below are defined in ``formal/model.mk`` for inclusion in the top
Makefile, and ``make -f formal/model.mk model`` runs them on its own.
``make model`` installs the Debian package ``rumur`` when it is missing,
translates each model variant to C, compiles it with ``cc -O2 -mcx16`` and
runs it. Every run writes its model, verifier and log to ``build/formal``,
and the last line reports how many runs passed and failed. A run passes when
its verdict is the expected one, so a bad variant passes only when the named
property fails. A run that cannot be translated, compiled or completed counts
as failed.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - time
   * - ``make model``
     - all of the groups below
     - 10 minutes
   * - ``make model-exhaustive``
     - the ring model at two sizes, two guards and both write rules
     - 4 minutes
   * - ``make model-nopriority``
     - the ring model with no rule that protects a waiting write
     - 1 minute
   * - ``make model-variants``
     - one bad variant for each property of the ring model
     - 2 minutes
   * - ``make model-directed``
     - directed scenarios at full size, each with a bad variant
     - 2 minutes
   * - ``make model-pipeline``
     - the pipeline model and its bad variants
     - 10 seconds

``formal/run.sh`` runs one variant and ``formal/suite.sh`` holds the list of
runs with the verdict each one must give. The full-size runs append the
scenarios of ``formal/directed.m`` to the ring model, which then follows one
scripted input sequence instead of all inputs. Verifiers use four threads.
Runs that must fail use one thread, so the search order and the first failure
reported do not change between runs.

Ring model
----------

One rule of the model is one ``clk`` cycle. In each cycle the environment
chooses freely whether a sample arrives, whether the granted radio's
``*_rp_ready`` is high, an arbiter event and a port event. The arbiter event
keeps the grant, takes it from its radio, or gives it to BLE or Wi-Fi when no
radio holds it, so the switch is always free for at least one cycle. The port
event is nothing, ``*_rp_start`` with any pointer from the radio that holds
the grant, or ``*_rp_start`` from a radio without it.

.. list-table::
   :header-rows: 1

   * - part
     - behaviour in the model
   * - writer
     - Packs two samples to a word. A word is written in the cycle after its
       second sample arrives, or one cycle later if a read holds its bank.
   * - banks
     - Word w is in bank w mod BANKS, row (w / BANKS) mod ROWS. Each bank
       takes one access a cycle. A read sees every write decided before it.
   * - bank order
     - A read goes before a colliding write, which waits. The read port
       issues no read in the cycle in which it accepts a start. A switch
       replaces that gap by the earlier rule, under which a write that has
       waited goes before the read.
   * - read port
     - Reads the next word, at most one a cycle, once it is in the SRAM.
       A replay from an odd pointer keeps the upper half of its first word
       and joins it with the lower half of the next.
   * - output path
     - One cycle from the read to the beat, and three beats held, the output
       flops and two places behind them. A read is issued only while the
       beats held and the reads in flight leave a place free. The pipeline
       model below checks the specified pipeline in full.
   * - window
     - In the cycle of ``*_rp_start`` the pointer is checked against ``now``
       and the count C of that cycle. From the next cycle on, the first
       sample of the oldest beat not yet taken is checked in every cycle.
   * - arbiter
     - The grant is a free choice of the environment, with one free cycle
       between two grants. ``ant_sel``, the request delays and the state
       checker are not modelled.

The data are abstract. Every sample carries its own index, taken modulo a
range larger than the ring, so a beat can be checked against the samples it
should carry, and a word one ring period old is told apart from the right
one. Fields that hold nothing in a state, such as the pointer of a port
without a replay, are undefined, which keeps the state count small and makes
every read of such a field an error of the verifier.

Size
~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - exhaustive model
     - second size
     - directed runs
   * - banks x rows
     - 2 x 2
     - 2 x 4
     - 8 x 256
   * - ring (samples)
     - 8
     - 16
     - 4096
   * - pointer range
     - 16
     - 32
     - 8192
   * - window (ring minus guard)
     - 8 and 7
     - 16
     - 4032
   * - count C saturates at
     - 8
     - 16
     - 4096
   * - beats in the output path
     - 3
     - 3
     - 3
   * - radios
     - 2
     - 2
     - 2

Two banks of two rows is the smallest ring of several banks in which a live
write and a read meet in one bank. With as many banks as words, the only other
word in the write's bank is the one that the write replaces, and the window
forbids reading it. The run ``banks-only`` (four banks of one row) confirms
this, reaching every cover except the two on bank conflicts.

The guard is 0 in the main model and 1 in a second exhaustive run. With the
guard at 0 the window reaches the whole ring, so the oldest sample that may
still be replayed lies in the slot that the next live word overwrites, and
overrun is exercised at that edge. The specified guard of 64 samples does
not fit a ring of 8 samples. The directed runs use the specified window of
4032.

Properties
~~~~~~~~~~

Each property is an assertion or invariant with the message shown. All are
checked in every reachable state or transition. The ring model also declares
15 covers, which must each be reached or the exhaustive run fails.

.. list-table::
   :header-rows: 1

   * - message
     - property
   * - beat carries wrong samples
     - From the second cycle after ``*_rp_start``, a beat on ``*_rp_valid``
       carries samples q and q + 1, where q starts at the pointer and moves
       by two with each beat taken.
   * - beat without a replay
     - No beat is offered after ``*_rp_err`` or before the first start of
       the radio that holds the grant.
   * - beat on a port without the grant
     - A beat is offered only on the port of the radio that holds the grant.
   * - beat withdrawn without ready
     - A waiting beat stays on ``*_rp_valid`` until it is taken, unless a
       start, an error or the loss of the grant discards it.
   * - rp_err without cause
     - ``*_rp_err`` rises only when the pointer failed the start check or
       the next beat's first sample has left the window.
   * - rp_err missing
     - ``*_rp_err`` rises in the cycle after either of those events.
   * - rp_err without a replay
     - ``*_rp_err`` is a one-cycle pulse and ends a running replay.
   * - rp_err on a port without the grant
     - ``*_rp_err`` appears only on the port of the radio that holds the
       grant.
   * - write waited twice
     - A completed word is written within one cycle of waiting.
   * - completed word lost
     - No word completes while the word before it still waits.
   * - memory holds the newest word of each slot
     - Every slot holds the newest word written to it, and a slot not written
       since reset holds no word.
   * - two accesses to one bank
     - A bank is never read and written in one cycle.
   * - output buffer overflow
     - A returning read always finds a free place.
   * - replay stalled with ready high
     - With ready high and the next beat's samples in the SRAM, at most three
       cycles pass without a beat.
   * - replay slower than one beat a cycle
     - Once a replay has delivered a beat, ready high gives a beat in every
       cycle in which the next beat's first sample is more than five samples
       older than ``now``.

Results
~~~~~~~

Every run below passed. Each reports no error and reaches every cover, except
that ``banks-only`` must miss the bank covers. State and rule counts are those
of the verifier, and the times are wall-clock times with four threads.

.. list-table::
   :header-rows: 1

   * - run
     - model
     - states
     - rules fired
     - time (s)
   * - ``ring-2x2``
     - 2 x 2, guard 0, gap after a start
     - 45,516
     - 6,420,144
     - 10
   * - ``ring-2x2-guard-1``
     - 2 x 2, guard 1, gap after a start
     - 38,076
     - 5,348,784
     - 8
   * - ``ring-2x2-priority``
     - 2 x 2, guard 0, waited write first instead of the gap
     - 46,720
     - 6,560,400
     - 12
   * - ``ring-2x4``
     - 2 x 4, guard 0, gap after a start
     - 307,004
     - 82,857,808
     - 174
   * - ``near-start-check``
     - 2 x 2, start check only for a pointer one ahead of ``now``
     - 70,382
     - 10,000,848
     - 16
   * - ``banks-only``
     - 4 x 1, guard 0
     - 43,556
     - 6,147,504
     - 10

Both write rules keep every live word. With the gap, a write that waited for
the old replay's read is written in the cycle that accepts the start, so a
write waits at most one cycle, as the specification states. With the earlier
rule the waited write takes the bank from the new replay's first read.

Three bounds were found by lowering them until the model failed. The progress
check fails with a bound of two stalled cycles, the throughput check fails
with a depth of four samples, and the model fails with a window and count
one sample larger than the ring. The bounds of three cycles and five samples
are therefore the tightest for the modelled pipeline.

The start check is needed only for a pointer one sample ahead of ``now``. The
run ``near-start-check`` rejects only that pointer at the start, leaves every
other pointer to the check of the following cycles, and passes every
property. A variant with no start check fails on that pointer, because a
sample that arrives in the start cycle makes the pointer equal to ``now`` one
cycle later.

Bad variants
~~~~~~~~~~~~

Each property was shown to fail on a variant of the model that breaks one
rule. The trace column gives the length of the shortest counterexample in
cycles of the two-by-two model. The first four variants, with test T1 run at
full size on each of them and on the earlier rule, form
``make model-nopriority``.

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - fails with
     - trace
   * - unprotected
     - neither the gap nor the earlier rule
     - write waited twice
     - 8
   * - unprotected-no-wait-check
     - the same, without that check
     - completed word lost
     - 8
   * - unprotected-no-loss-check
     - the same, and the newer word replaces the waiting one
     - memory holds the newest word of each slot
     - 8
   * - unprotected-stale
     - the same, without the memory check
     - beat carries wrong samples
     - 11
   * - window-past-ring
     - window and count one sample larger than the ring
     - beat carries wrong samples
     - 15
   * - patience-two
     - progress bound of two cycles
     - replay stalled with ready high
     - 8
   * - deep-four
     - throughput depth of four samples
     - replay slower than one beat a cycle
     - 9
   * - swapped-halves
     - an odd replay joins the halves the wrong way round
     - beat carries wrong samples
     - 8
   * - kept-beats
     - a restart keeps the beats of the old replay
     - beat carries wrong samples
     - 7
   * - ignored-grant
     - the replay goes on after the grant falls
     - beat on a port without the grant
     - 6
   * - early-overrun
     - the window check fires one sample early
     - rp_err without cause
     - 3
   * - late-overrun
     - the check uses the next sample to read, not the next beat
     - rp_err missing
     - 10
   * - wide-window
     - the window check fires one sample late
     - rp_err missing
     - 3
   * - any-pointer
     - no start check
     - rp_err missing
     - 3
   * - no-count
     - the window ignores the count C
     - rp_err missing
     - 3
   * - late-words
     - a word is read only once the next word is complete
     - replay stalled with ready high
     - 7
   * - loose-credit
     - a read is issued into the last free place
     - output buffer overflow
     - 11
   * - tight-credit
     - two places in the output path
     - replay slower than one beat a cycle
     - 11
   * - long-error
     - ``*_rp_err`` stays high for two cycles
     - rp_err without a replay
     - 5
   * - stray-start
     - a start without the grant is taken
     - beat on a port without the grant
     - 6
   * - dropped-beat
     - the head beat leaves the output path without ready
     - beat withdrawn without ready
     - 7
   * - blind-arbiter
     - a read and a write go to one bank together
     - two accesses to one bank
     - 7
   * - error-after-release
     - an error found as the grant falls still raises ``*_rp_err``
     - rp_err on a port without the grant
     - 4
   * - kept-after-error
     - an overrun keeps the beats held
     - beat without a replay
     - 11

Pipeline model
--------------

The specification gives the read pipeline as read decision, bank address and
enable flops, SRAM access, capture register, bank select and realignment, a
central buffer of five beats, and for each port a skid register and the
output register. ``formal/pipeline.m`` models that path for one port, cycle by
cycle. A read enters the pipeline in its decision cycle and reaches the
central buffer a fixed number of cycles later, its latency. A read is issued
while the central buffer and the reads in flight leave an entry free, and the
first read of an odd replay, which makes no beat, takes no entry. The central
buffer passes its head on whenever the skid register is empty. The output
register loads when ``*_rp_ready`` is high or it is empty, from the skid
register first. A start flushes the path in the cycle that accepts it, and
no read is issued in that cycle. In each cycle the environment chooses
``*_rp_ready``, whether a word can be read, and a start with an odd or even
pointer.

Beats are numbered from 0 after each start. The checks are that every beat
offered from the second cycle after a start carries the next number, that a
waiting beat is not withdrawn, that the central buffer never overflows, and
that a beat is taken in every cycle once ready and readable words have both
been present for 15 cycles. Four covers make sure that the skid register
holds a beat, the central buffer fills, an odd replay starts and a beat is
taken after the warm-up.

.. list-table::
   :header-rows: 1

   * - run
     - latency (cycles)
     - central buffer
     - verdict
     - states
   * - ``pipeline-latency-3``
     - 3
     - 5
     - passes
     - 5,425
   * - ``pipeline-latency-4``
     - 4
     - 6
     - passes
     - 11,521
   * - ``pipeline-latency-4-central-5``
     - 4
     - 5
     - slower than one beat a cycle
     - 6,281
   * - ``pipeline-latency-5``
     - 5
     - 7
     - passes
     - 24,561
   * - ``pipeline-latency-5-central-6``
     - 5
     - 6
     - slower than one beat a cycle
     - 15,731
   * - ``pipeline-lost-skid``
     - 3
     - 5, head passed on while the skid register is full
     - beat out of order
     - 1,185
   * - ``pipeline-short-credit``
     - 3
     - 5, reads in flight not counted
     - central buffer overflow
     - 1,622
   * - ``pipeline-eager-load``
     - 3
     - 5, output register loaded without ready
     - beat withdrawn without ready
     - 304

A credit is held from the read decision until the central buffer passes the
beat on, and comes back one cycle later, so the central buffer needs at
least two entries more than the latency. Five entries sustain one beat a
cycle when a read reaches the central buffer three cycles after its
decision, as the specified stages give when the capture register feeds the
bank select and the realignment directly. With one more register between the
capture register and the realignment, as ``rtl/ring.sv`` has for the first
level of the bank select, the latency is four and six entries are needed.
A latency of five needs seven, as the two runs with that latency show.

Counterexamples
---------------

The ring model as specified gave no counterexample. A rule that protects the
waiting write is needed, and the counterexample without one is described
first. Every other counterexample comes from a bad variant above and is given
as a directed test that separates the specified behaviour from the fault.
Each test below is also a directed run of the ring model at full size, which
must pass on the specified model and fail on its variant with the message
named.

Cycles are counted from the first cycle in which a sample can be accepted.
Samples arrive in every cycle unless a test says otherwise, so sample n is
accepted in cycle n and ``now`` equals the cycle number. The model places
the ring at the ``rf_`` pins, and in the RTL the sample spine delays the
ring's writes by some number of cycles d. Tests T1, T2 and T16 meet a live
write in a bank and move every ``*_rp_`` event d cycles later. In T13 and T14
the beats that follow the live samples come d cycles later. The other tests
do not depend on d. The output path of the ring model is shorter than the
specified pipeline, so in the RTL every beat and every ``*_rp_err`` comes a
fixed number of cycles later than given here, while the samples carried and
the order of events stay the same. The arbiter gives BLE the grant in cycle
1. "Start p in s" means ``ble_rp_start`` high with ``ble_rp_ptr`` = p in
cycle s, and ``ble_rp_ready`` is high unless a test says otherwise. Beat q is
the beat of samples q and q + 1.

.. list-table::
   :header-rows: 1

   * - test
     - scenario in ``formal/directed.m``
     - bad variant
     - fails with
   * - T1
     - ``LOST_WORD``
     - unprotected and its three relatives
     - write waited twice, and the rest as in ``model-nopriority``
   * - T2
     - ``GAP_HAZARD``
     - none, the test reaches the situation that the gap resolves
     -
   * - T3
     - ``WINDOW_EDGE``
     - wide-window
     - rp_err missing
   * - T4
     - ``FULL_WINDOW``
     - early-overrun
     - rp_err without cause
   * - T5
     - ``RING_EDGE``
     - window-past-ring
     - beat carries wrong samples
   * - T6
     - ``OVERRUN``
     - late-overrun, kept-after-error
     - rp_err missing, beat without a replay
   * - T7
     - ``ODD_START``
     - swapped-halves, patience-two
     - beat carries wrong samples, replay stalled with ready high
   * - T8
     - ``RESTART``
     - kept-beats
     - beat carries wrong samples
   * - T9
     - ``AHEAD``
     - any-pointer, long-error
     - rp_err missing, rp_err without a replay
   * - T10
     - ``BEFORE_RESET``
     - no-count
     - rp_err missing
   * - T11
     - ``HANDOVER``
     - ignored-grant
     - beat on a port without the grant
   * - T12
     - ``STRAY``
     - stray-start
     - replay slower than one beat a cycle
   * - T13
     - ``CATCH_UP``
     - late-words
     - replay stalled with ready high
   * - T14
     - ``STREAM``
     - tight-credit
     - replay slower than one beat a cycle
   * - T15
     - ``STALLED``
     - loose-credit, dropped-beat
     - output buffer overflow, beat carries wrong samples
   * - T16
     - ``BANK_CONFLICT``
     - blind-arbiter
     - two accesses to one bank
   * - T17
     - ``RELEASE_AT_ERROR``
     - error-after-release
     - rp_err on a port without the grant

T1, lost word
~~~~~~~~~~~~~

``ble_rp_ready`` is low until cycle 6109 and high from 6110. Start 4112 in
6097, start 4128 in 6098, start 6096 in 6110. Sample 6097 completes word 3048
(bank 0, row 125) in cycle 6097, and the word waits for the SRAM from 6098.
Words 2056 and 2064 are in bank 0 too.

.. list-table::
   :header-rows: 1

   * - cycle
     - with the gap
     - with the earlier rule
     - with neither
   * - 6098
     - The first start is accepted with no read, and word 3048 is written.
     - The first replay reads word 2056, and word 3048 waits.
     - as with the earlier rule
   * - 6099
     - The restart is accepted with no read.
     - The restart's first read, word 2064, meets the waited write. Word
       3048 is written and the read waits.
     - The read goes and word 3048 waits again. Sample 6099 completes word
       3049, which replaces 3048 in the write buffer.
   * - 6100
     - The restart reads word 2064.
     - The restart reads word 2064.
     - Word 3049 is written. Word 3048 is never written and its slot keeps
       word 1000.
   * - 6113
     - no beat yet
     - Beat 6096 is taken.
     - The first beat carries samples 2000 and 2001, one ring period old,
       and ``ble_rp_err`` stays low.
   * - 6114
     - Beat 6096 is taken.
     -
     -

The model with the gap and the model with the earlier rule pass this test.
The four variants of ``model-nopriority`` fail in cycle 6099 (write waited
twice, completed word lost), after 6099 (memory check) and in 6113 (wrong
samples). In the two-by-two model the same fault takes 11 cycles. Samples
arrive in cycles 0 to 7. BLE holds the grant from cycle 5 and starts 0 in
cycles 5 and 6 and 4 in cycle 7. Word 2, in bank 0, completes in cycle 5. The
reads of word 0 in cycles 6 and 7, one for each start, hold bank 0 against it
twice, and word 3 replaces it in cycle 7. The replay from 4 reads the slot of
word 2 in cycle 8, which was never written, and the beat offered in cycle 10
carries no valid sample.

T2, restart while a write waits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ble_rp_ready`` is low until cycle 6109 and high from 6110. Start 4112 in
6096, start 4128 in 6098, start 6096 in 6110. The first replay is accepted in
6097 and reads word 2056 in 6098, so word 3048 waits. The restart is accepted
in 6099, the cycle with no read, and word 3048 is written then. The restart
reads word 2064 in 6100, and beat 6096 is taken in 6114. This is the
situation that the gap exists for. A design with neither rule reads one cycle
after each start and does not meet it with this stimulus, and T1 is its
failing test.

T3, pointer just outside the window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples arrive in cycles 0 to 5999 only. Start 1967 (``now`` minus 4033) in
6010. ``ble_rp_err`` is high in 6012 and no beat is offered. A design whose
window is one sample wider accepts the pointer, which the model reports as
rp_err missing in 6011.

T4, pointer at the window's edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples arrive in cycles 0 to 5999 only. Start 1968 (``now`` minus 4032) in
6010. Beat 1968 is taken in 6014, and the replay goes on without
``ble_rp_err`` while no sample arrives. A design whose check fires one sample
early raises ``ble_rp_err`` in 6012, which the model reports as rp_err
without cause in 6011.

T5, pointer one sample past the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples arrive in cycles 0 to 5999 only, so word 2999 is written in 6000 into
bank 7, row 118. Start 1903 (``now`` minus 4097, odd) in 6010.
``ble_rp_err`` is high in 6012. A design whose window and count reach 4097
accepts the pointer and reads word 951 in 6012 from bank 7, row 118, which
now holds word 2999. The beat offered in 6015 carries samples 5999 and 1904
in place of 1903 and 1904.

T6, overrun while ready is low
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Start 1000 in 5000 with ``ble_rp_ready`` low throughout. Three beats wait in
the output path and beat 1000 stays on ``ble_rp_data``. In cycle 5033 ``now``
minus 1000 is 4033, so ``ble_rp_err`` is high in 5034 and ``ble_rp_valid`` is
low from 5034 in the model. The RTL makes this check three samples later
(section Decisions, window check timing), so its error comes later too. A design that checks the next sample to read, six samples
ahead of the waiting beat, raises the error too late, which the model reports
as rp_err missing in 5033. A design that keeps the waiting beats after the
error still offers beat 1000 in 5034, which the model reports as a beat
without a replay.

T7, odd pointer
~~~~~~~~~~~~~~~

Start 51 in 100. The start is accepted in 101 with no read, word 25 is read in
102 and its upper half kept, word 26 is read in 103, and beat 51 is taken in
105, followed by one beat a cycle. This is the longest wait for a first beat,
with cycles 102 to 104 the three cycles without a beat that the progress
check allows, and the check with a bound of two fails in 104. A design that
joins the halves the wrong way round offers samples 52 and 51 in 105.

T8, restart with waiting beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Start 10 in 100, with ``ble_rp_ready`` low until 111 and high from 112.
Beats 10, 12 and 14 wait. Start 40 in 110. No beat is offered in 112 or 113,
and beat 40 is taken in 114. A design that keeps the old beats offers beat 10
in 112.

T9, pointer ahead of now
~~~~~~~~~~~~~~~~~~~~~~~~

Start 101 in 100, when ``now`` is 100. ``ble_rp_err`` is high in 102 for one
cycle and no beat follows. A design without the start check replays from
101, because in cycle 101 the pointer equals ``now`` and passes the check of
the running replay. The model reports rp_err missing in 101. A design that
holds ``ble_rp_err`` for two cycles is reported as rp_err without a replay in
103.

T10, pointer before reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Start 2^32 - 1 (index -1, ``now`` minus 11) in 10, when C is 10.
``ble_rp_err`` is high in 12. A design that ignores C replays samples never
written since reset. The model reports rp_err missing in 11.

T11, grant taken during a replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Start 10 in 100, with ``ble_rp_ready`` low and beats waiting. ``ble_gnt``
falls in 111 and ``wifi_gnt`` rises in 113. ``wifi_rp_start`` is high with
``wifi_rp_ptr`` = 40 in 115, and ``wifi_rp_ready`` is high from 115.
``ble_rp_valid`` is low from 111, with its waiting beat discarded, and the
first Wi-Fi beat, beat 40, is taken in 119. A design that goes on with the
old replay offers a BLE beat in 111 without the grant.

T12, start without the grant
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Start 10 in 100. ``wifi_rp_start`` is high in 110 while BLE holds the grant.
The BLE replay goes on with one beat a cycle. A design that takes the Wi-Fi
start discards the BLE replay, and in 112 no beat is offered although ready
is high and the next beat is old enough.

T13, catching up with the newest word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Samples arrive in cycles 0 to 99 only. Start 96 in 102. Beats 96 and 98 are
taken in 106 and 107, and then no beat is offered. A design that reads a word
only once the next word is complete never offers beat 98, and the model
reports a stall in 110.

T14, streaming and following the live samples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Start 900 in 1000. One beat is taken in every cycle from 1004 to 1103. From
then on the replay follows the live samples, and beat q is taken in the
cycle in which ``now`` is q + 5, one every two cycles. A design with two
places in the output path delivers two beats every three cycles, and the
model reports it in 1006.

T15, stalled consumer
~~~~~~~~~~~~~~~~~~~~~

Start 10 in 100 with ``ble_rp_ready`` low throughout. Beat 10 is offered from
104 and stays on ``ble_rp_data``, and three beats are held from 106. A design
that issues a read into the last free place overflows in 106. A design that
moves the head beat without ready offers beat 12 in 105.

T16, read and write in one bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Start 984 in 1000. Sample 1001 completes word 500 (bank 4). The start is
accepted in 1001 with no read, and in 1002 the first read, word 492 in bank 4,
goes first while the write waits until 1003. A design that lets both go reads
and writes bank 4 in 1002.

T17, grant lost as an error is found
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Start 101 in 100, when ``now`` is 100, and let ``ble_gnt`` fall in 102. The
start check fails, and ``ble_rp_err`` would be high in 102, but the grant
falls in the same cycle, so ``ble_rp_err`` stays low and the replay ends
without an error. A design that still raises the error shows
``ble_rp_err`` in 102 on a port without the grant.

Decisions
---------

The specification leaves the following points open. The model takes the
choice stated, and the checks above hold with it.

.. list-table::
   :header-rows: 1

   * - topic
     - decision
   * - start timing
     - ``*_rp_start`` in cycle s is registered and accepted in s + 1, the
       cycle with no read. The first read is in s + 2. When its samples are
       in the SRAM, the first beat is offered in s + 4 for an even pointer
       and in s + 5 for an odd one in the ring model.
   * - what is discarded
     - Beats held and the reads in flight are discarded at the end of
       s + 1, so a beat taken in s or s + 1 belongs to the old replay and
       none is offered in s + 2.
   * - errors around a start
     - A ``*_rp_err`` pulse in s or s + 1 belongs to the old replay, one in
       s + 2 or later to the new one.
   * - start check
     - The pointer is checked against ``now`` and C of cycle s. An error at
       the start is on ``*_rp_err`` in s + 2.
   * - next sample
     - The sample checked in every cycle after the start is the first
       sample of the oldest beat not yet taken. This agrees with the
       reference model. The check in cycle t raises ``*_rp_err`` in t + 1,
       and the beat offered in t may still be taken.
   * - overrun
     - An overrun discards the beats held together with the replay.
   * - loss of grant
     - The replay ends without ``*_rp_err``, and a start in the last cycle
       of a grant is discarded.
   * - reads
     - The read port reads only words already in the SRAM. A word waiting
       for its bank, or a half word still being packed, is not bypassed, and
       the replay waits for it.
   * - writes
     - A completed word is written in the next cycle, and at most one word
       waits.
   * - credit
     - Reads are issued from registered counts of beats held and reads in
       flight, not from the ready of the same cycle. The first read of an
       odd replay takes no entry.
   * - window check timing
     - The window check is made in the read decision cycle. Reads and writes
       pass the same address flops, so the SRAM sees them in the order
       decided, and the ring itself is then a safe window. The specified
       4032 leaves 64 samples of margin. A register stage between the check
       and the read decision would let one more sample arrive first and so
       needs one sample of that margin. The model was not run with such a
       stage. The RTL makes the running check three samples later than the
       model (*pdet interface*, section Replay), which uses 3 of the 64
       samples of margin.
   * - pointer equal to now
     - Allowed. The replay waits for its samples.

What the models leave out
-------------------------

The models check the ring's scheduling and the replay protocol, not the
signal path. Sample values, the packing of I and Q, the 48-bit word and the
macro's pins are not modelled. Pointers are taken modulo twice the ring
rather than modulo 2^32, which keeps every pointer ahead of ``now`` apart
from every pointer in the window. A beat exactly two ring periods old carries
the same abstract values as the right one, so the data check alone would
miss it. Reaching such a beat needs a lost word or a replay older than the
window, which the memory check and the ``*_rp_err`` checks report first.

The exhaustive runs cover rings of 8 and 16 samples with all inputs in every
cycle. The full-size ring is run only along the seventeen directed tests. The
ring model reduces the read pipeline to one cycle and three beats, and the
pipeline model has no ring, no window and no grant, so the two are checked
apart. The sample spine between the pins and the ring, the arbiter's request
delays and priority, the state checker and its injection, resets during
operation, the ``aclk`` domain and the registers are left out. The arbiter is
reduced to grant events with one free cycle between grants. Progress is
checked as bounds on cycles without a beat, not as a general liveness
property.
