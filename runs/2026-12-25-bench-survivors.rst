Bench checks for the surviving mutants
======================================

Two earlier draws of the top's mutants left eight survivors that had no
answer yet. Each was applied by hand to a copy of the frozen RTL (23f7e98)
and run with the bench runs that should see it. Several of the listed places
name lines of older RTL, so each mutant was applied to the same expression
in the frozen files. The scratch copy held every mutant behind its own
plusarg, so that one build served all of them. The copy was not committed.

Four survivors needed a new check, and all four are now caught. The other
four are caught by runs that existed already. One new check also fails on
the unmutated RTL, which is described first.

==========================================  ==============  =============================================
Mutant                                      Caught by       First message
==========================================  ==============  =============================================
``rewinds[7]`` stuck at 0                   retry (new)     REWIND_COUNT rose by 2 after 130 NAKs from
                                                            the partner
``resent`` stuck at 1 in the NAK rewind     retry (new)     one CRC error: a NAK was answered after 4248
                                                            cycles, not within 1000
``retrain_count[5]`` held at 0 between      ring (new)      RETRAIN_COUNT read 0021 and then 0001 with
snapshots                                                   nothing counted in between
lane 2 ``u_tx_reset_core`` stage 1          resets (new)    a transmit reset at x1 on lane 2 lost 20
stuck at 1                                                  beats of a frame, more than the 7 that its
                                                            FIFO and back end hold
``link_up`` inverted in the CREDIT          workload        no CREDIT for VL 0 in 1088 cycles of an
refresh                                                     awake link
lane 1 ``at_0`` stuck at 1 in ``fetch``     workload        link not up 20000 ns after reset
``queue_count != 3'd0`` inverted in         workload        no CREDIT for VL 3 in 1088 cycles of an
``load_data``                                               awake link
``map_age[9]`` stuck at 0 in the            width_change,   link not up 40000 ns after lane 3 loss
increment                                   training
==========================================  ==============  =============================================

NAKs that do not rewind
-----------------------

The interface specification (Frames, sequence numbers and retry) rewinds the
sender on a NAK for frame e unless e has already been sent again since the
last rewind. With ``resent`` stuck at 1 no NAK rewinds, and the replay timer
sends the frame again 4,250 cycles later. Every run still passed, because
the bench counted rewinds but never timed them.

The partner now notes when a NAK enters its lanes and when the START of the
frame that the NAK names arrives. A NAK must be answered within 1,000 core
cycles. With frames of one or two beats the rewind takes effect a few rows
later, and the unmutated RTL answered in 43 to 50 cycles. The first run of
the check on unmutated RTL failed:

.. code-block:: text

   ERROR   6095.56 ns: one CRC error: a NAK was answered after 4291 cycles, not within 1000

The error had hit frame 35 of the run, 35 frames after the link-up rewind.
A new run, nak_rewind, takes a rewind, lets a number of new frames through
after its replay and then fails one frame, in eight rounds:

=====================================  ==================================
New frames after the replay            NAK answered after (core cycles)
=====================================  ==================================
0, 8, 16                               43, 43, 48
24, 32, 40, 48                         4,291, 4,285, 4,288, 4,285
56                                     50
=====================================  ==================================

The pattern matches the slot arithmetic of ``lnk_tx_retry``. The NAK is
taken as resent when its distance from the oldest unacknowledged slot is
below both ``send_slot - ack_slot`` and ``replay_end - ack_slot``. These
are 6-bit differences, and ``replay_end`` moves only at a rewind. Once
``ack_slot`` is 33 to 63 slots past it, the second difference wraps to a
small positive value, and a frame sent only once looks resent. The
replay timer then recovers the frame, so no frame is lost, but a NAK in that
range costs about 4 us of the link. This was read from the code and the
run's figures, and was not probed inside the RTL.

The RTL is frozen, so the fault stays. The run nak_rewind is kept in
``make bench`` beside skew_limit and fails until the RTL changes. It still
needs a row in ``signoff/pending``, which was not edited here. A row in
``tb/pending`` was tried first, and the sign-off command refused it:

.. code-block:: text

   SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

In the retry run of the twelve, the single error is now
armed before the stream starts, so it hits frame 10 or 11, and the run
passes on unmutated RTL (answered after 48 cycles) while it catches the
mutant.

Rewind and retrain counts
-------------------------

No run carried REWIND_COUNT to 128, so bit 7 of the counter could be
lost. The retry run now follows its single error with 130 more, one at a
time. Each waits until the frame named by the NAK and the 16 after it have
been accepted, since the replay buffer has 16 descriptors, and a NAK for a
frame that was already sent again since the last rewind does not rewind.
REWIND_COUNT must rise by exactly the number of NAKs that the partner sent.

The ring run missed ``retrain_count[5]`` by chance. The mutant clears bit 5
of the ring node's copy in every ring_clk cycle between snapshots, and the
snapshot is taken again every few cycles, so a single read after 33
retrains saw the right value whenever it fell just after a snapshot. Read-only
registers are now read four times, starting at four different ring_clk
phases, and every read must give the same value while nothing is counted.
The ring run reads RETRAIN_COUNT this way and the retry run REWIND_COUNT.

Transmit reset at x1
--------------------

With stage 1 of lane 2's transmit reset synchronizer stuck at 1, lane 2
still offers FIFO space while ``tx_rst_n`` is applied. At x4 or x2 the other
lanes offer none, and whole rows are written only when every active lane has
room. At x1 on lane 2 the writes go on, and the back end drops them while
it sends SKIP. The interface specification (Resets) loses the blocks in the
FIFOs, and no port may accept a transfer into logic that is in reset.

The resets run now also retrains to x1 on lane 2 (LINK_CONTROL.lane_allow
0100), waits for beat 16 of a 128-beat frame at the partner and applies a
100 ns transmit reset. The first block of each beat names its frame and
beat, so the partner measures the beats missing inside a frame. The bound
is 7 beats: the FIFO's 8 blocks, 3 in the back end and 2 written while the
reset reaches the core side, 13 blocks in all. The unmutated RTL lost 4
beats and the mutant 20.

Bench cases
-----------

Four new patches in ``tests/cases/`` apply the faults to a copy of the RTL,
and ``make bench-cases`` runs each with the run that must fail:
``rewind_count_bit7`` (retry), ``nak_rewind_resent`` (retry),
``ring_count_hold`` (ring) and ``tx_fifo_reset_ignored`` (resets). The last
ties the synchronizer's input high in all four lanes, where the survivor had
lane 2 only. The CREDIT refresh survivor is the fault of the existing case
``credit_refresh_link_up``. In the scratch copy it made the workload run
fail with 8 errors, the first at 5,803.82 ns.

Results
-------

=============================  ====================  ===========================
Item                           Before                After
=============================  ====================  ===========================
twelve runs on RTL             pass                  pass
three lane runs                pass                  pass
skew_limit                     fail (known)          fail (known)
nak_rewind                     \-                    fail, 4 of 8 NAKs late
core cycles, twelve runs       679,531               705,840
retry run, core cycles         32,212                50,827
resets run, core cycles        95,534                102,611
survivors caught               4 of 8                8 of 8
=============================  ====================  ===========================

The twelve runs took 24 to 26 s of wall time both before and after, on a
machine that was also running place and route. ``make bench-cases`` was run
on the four new cases only, with three threads, in 28 minutes:

.. code-block:: text

   rewind_count_bit7: caught by retry
   ERROR  27025.56 ns: repeated CRC errors: REWIND_COUNT rose by 2 after 130 NAKs from the partner
   nak_rewind_resent: caught by retry
   ERROR   6095.56 ns: one CRC error: a NAK was answered after 4248 cycles, not within 1000
   ring_count_hold: caught by ring
   ERROR  23686.04 ns: RETRAIN_COUNT read 0021 and then 0001 with nothing counted in between
   tx_fifo_reset_ignored: caught by resets
   ERROR  35494.56 ns: a transmit reset at x1 on lane 2 lost 21 beats of a frame, more than the 7 that its FIFO and back end hold

The seven earlier cases were not run again.

``make bench`` on the committed bench passed the twelve runs and the three
lane runs, and failed skew_limit and nak_rewind as above. The top's mutants
were then run once, with ``signoff run signoff/lnk_top.toml --only mutants
-j 3``, in 17 minutes. Its default draw holds six of the eight survivors,
and each was caught:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1042 s
   10,all,caught,test=workload,"rtl/lnk_tx_merge.v:130: u_rx.u_restripe.link_up inverted in 'link_up & (refresh == 10'd1023)' ..."
   19,all,caught,test=ring,"rtl/lnk_ring_top.v:99: u_ring.retrain_count[5] stuck at 0 in 'if (snap_ack_synced == snap_request_reg) begin' ..."
   26,all,caught,test=resets,rtl/lnk_sync.v:12: u_lane2.u_tx_fifo.u_tx_reset_core.stage1 stuck at 1
   101,control,caught,test=retry,"rtl/lnk_tx_retry.v:197: u_tx.u_retry.rewinds[7] stuck at 0 (Yosys's $dff, pin Q, bit 7 of 16)"
   103,control,caught,test=idle,"rtl/lnk_tx_framer.v:113: 'queue_count != 3'd0' inverted, in the logic of u_tx.u_framer.load_data"
   105,control,caught,test=retry,"rtl/lnk_tx_retry.v:132: u_tx.u_retry.resent stuck at 1 in '~resent', in the logic of u_tx.u_retry.nak_rewind"

=====================  ======================  ======================  =====
Draw                   Last record             This run                Bar
=====================  ======================  ======================  =====
lnk_top, all           26 of 30                28 of 30                26
lnk_top, control       17 of 20                19 of 20                14
=====================  ======================  ======================  =====

The survivors left are 2 (``take0`` in the logic of ``busy``), 5
(``beat_index`` in the logic of ``beat0_event``) and, in the control draw,
99 (``hunt_written == 4'd0`` stuck at 1 in ``drain_done`` of
``lnk_rx_restripe``). Survivor 99 was not looked at.

Not checked
-----------

Two survivors judged unobservable before (``take0`` and ``busy`` of the
receive decode during a core reset, and ``beat_index`` of the reader on a
line's second beat) were not looked at again. A third, lane 2's FIFO space
through a transmit reset, was judged unobservable because the other lanes
stop the writes, and the x1 check above now reaches it. The gate-level runs,
coverage and the partition's mutants were not run. The 7-beat bound of the x1 reset check was
measured at one clock phase only (4 beats lost), and the gate-level runs
start from other phases.
