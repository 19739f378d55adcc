Link protocol models
====================

The ordering, replay and credit rules of the link protocol are checked with
two Murphi models, run by Rumur (Debian package ``rumur``). ``model/link.m``
models the messages between two ports, and ``model/pipeline.m`` models the
sender's replay buffer and the receiver's VL buffer cycle by cycle. Both are
written from the specification (Chaffinch-LNK interface, sections Training and
link-up, Frames, sequence numbers and retry, and Credits) and from the
Chaffinch-LNK plan (section Top-level units). ``make model`` builds and runs
both and fails on any error or on a run longer than five minutes. ``make
model-negative`` runs every deliberately broken rule and fails if one of them
is not caught. ``make model-ce7`` runs the message model with a core reset
in any state, training included, on the rules without and with training
round numbers (CE7).

Message model
-------------

Port 0 sends frames and port 1 receives them, so only port 0 holds a replay
buffer and only port 1 holds VL buffers. Both ports train, send ALIGN rows
and CREDIT, and keep a reset flag. A frame (START to TERMINATE) is one
message. Each direction is a FIFO channel from which the head message can be
lost at any time, which stands for a block that fails its CRC-8 and is
dropped. A frame can also arrive with a bad CRC-32.

The model contains training with lane maps and proposals (x4 and x2 only),
the hold of a narrow proposal until both maps have settled, the ALIGN row,
link-up with and without rebase, the ALIGN check while up, and these
disturbances, of which one is applied in a run:

- a lane lost on either side, which narrows the own map and retrains the link,
- a retrain by a write to LINK_CONTROL.retrain,
- a core reset of either side,
- a lane still locking when training starts, on either side or on both, which
  gives that side an x2 map until the lane locks.

The replay timer, the training timeout, the CREDIT refresh and the periodic
ALIGN row fire when no message is on the line, because each of them waits
thousands of cycles.

The 1,024-cycle map hold is modelled by its order against other events, not
by a count. Each side has a flag that is set when its hold runs out and
cleared when its own map changes, when a TRAIN brings a different partner
map, and when training starts. A proposal narrower than x4 is made only
while the flag is set. The hold can run out only when no message is on the
line, each side has received the other's latest map, and no lane is still
locking on either side. The first two conditions hold because 1,024 cycles
is far longer than the line's delay. The third is the rule's own premise: a
lane that locks within 1,024 cycles of the previous change to either map
restarts both holds before either of them runs out. A still-locking lane
either locks before any hold runs out or stays out of the map for the rest
of the run.

A message that the receiving state does not expect stops the run with an
error. The model checks:

==============================  ==============================================================
Property                        Check
==============================  ==============================================================
ownership                       a frame is accepted only into free lines of its VL buffer
data and order                  each accepted frame is the next one the host gave for its VL,
                                except frames that a reset loses (below)
replay once                     after a link-up, with no line error, timer rewind or retrain
                                since, no frame is sent twice
credit                          while both sides are up, CREDIT has arrived and no frame of
                                the VL is in the replay buffer or on the line, the grant less
                                the debit equals the free lines, and so does the credit when
                                the last grant received is the current one
first link-up                   in the first training of a run, with no timeout or lost lane
                                before it, an ALIGN row that reaches a side that is not yet
                                aligned covers that side's proposal, and a side that aligns
                                has received the same mask from its partner, so it can send
                                its own ALIGN row and the link comes up without the training
                                timeout
deadlock                        some rule changes the state in every reachable state
==============================  ==============================================================

Frame identity is a ghost number per VL, kept modulo 5 and rotated so that the
next expected frame is number 0.

Pipeline model
--------------

One rule firing is one core cycle. In each cycle the host may offer a line,
the host reader may take a line, the sender puts one block (START, one line or
TERMINATE) on the line and the receiver sends one of ACK, NAK and CREDIT
back, ACK first, then NAK, then CREDIT. One fault may be applied in a cycle:
a bad CRC-32 on a TERMINATE, a lost ACK, NAK or CREDIT, a retrain (once per
run), the replay timer, or the CREDIT refresh timer.

The sender holds the replay lines with a busy bit and a data tag each, a
descriptor queue written when a frame's last line is in the buffer, the ACK
pointer (oldest unacknowledged frame), the read pointer, the end of the
window (one past the last frame sent at least once), a resent bit per
descriptor, the rewind request, a copy of the descriptor on the line, and the
debit and last grant per VL. The receiver holds the expected sequence number,
the sent-NAK flag, the ACK and NAK queues, and per VL the line tags, write
point, read point, unread count, grant and CREDIT request. It also holds the
open frame (VL, sequence number, lines written, lines already read) and the
reader's state (VL, inside a frame, closing beat due).

Only the stalls and bypasses stated in the specification are modelled:
``s_axis_tready`` low with no credit, no free replay line or no free
descriptor, START only with the frame's last line in the buffer, rewind and
skip at frame boundaries only, and the frame on the line keeping its lines
after an ACK releases it. Every value that one unit writes is seen by the
other one cycle later.

The checks are the same as in the message model, with two more for ownership
and data: a line sent from the replay buffer must still hold the frame's own
data, and the host must receive the lines of each VL in order, a partial
frame closed by a ``m_axis_tuser[0]`` beat being dropped by the host.

Sizes and results
-----------------

Both models were cut until they finish in five minutes on two threads. The
sizes are the smallest at which frames, ACKs and NAKs of one sequence number
window can overtake each other.

=========================  ==============  ==============
Parameter                  Message model   Pipeline model
=========================  ==============  ==============
VLs                        1               1
lines per VL buffer        2               2
replay buffer lines        2               3
descriptors                \-              2
frame length, lines        1               1 or 2
sequence numbers           modulo 4        modulo 8
duplicate window           2 behind        4 behind
grant and debit            modulo 4        modulo 8
messages on the line       1 each way      1 block each way
rewinds before retrain     2               \-
disturbances per run       1               1 retrain
lanes still locking        none, one side  \-
                           or both
=========================  ==============  ==============

=========================  ============  ============  ========  =========  ==========
Model                      States        Rules fired   Time      Memory     Result
=========================  ============  ============  ========  =========  ==========
message model              30,381,663    92,607,214    232 s     2.2 GB     no error
pipeline model             2,054,712     22,267,926    45 s      0.16 GB    no error
=========================  ============  ============  ========  =========  ==========

Both runs used Rumur 2025.02.02 with two threads. The verifier keeps its
states unpacked and starts with a 2 GB seen set (``--pack-state off
--set-capacity``), and is compiled with ``-O2 -mcx16``. The map hold and the
runs that start with a lane still locking added 4.4 million states to the
message model (26.0 million before). Packed states and the default seen set
take 274 s on the same state space. The message model took 212 s to 232 s in three runs against its
300 s limit, so a busy machine can still push it over.

Negative checks
---------------

Each model has a constant ``BREAK`` that selects a wrong rule, set with
``make model MODEL_BREAK=N``. Every one of them gives a counterexample. The
state count is the number explored before the error, and it changes from run
to run because two threads share the search.

========  =====  ======================================================  ==============================================  ==========
Model     BREAK  Wrong rule                                              Caught by                                       States
========  =====  ======================================================  ==============================================  ==========
message   1      rebase sets the debit to 0, ignoring the replay buffer  credit equality                                 353,866
message   2      queued ACK and NAK survive a rebase                     credit equality (a new frame is released        1,119,065
                                                                         by an old ACK)
message   3      a NAK rewinds although its frame was already resent     replay once                                     507,346
message   4      ALIGN before a TRAIN with the own proposal went out     first link-up (the partner aligns on a mask     389
                                                                         that it never received)
message   5      reset flag clears only on CREDIT, as first written      frame delivered twice                           241,466
message   6      a lane can still lock after a map hold has run out      first link-up (ALIGN row that the partner       1,309
                                                                         cannot align on)
message   7      no map hold, a narrow mask is proposed at once          first link-up (as BREAK 6)                      1,334
pipeline  1      a line read before its frame's TERMINATE is granted     credit equality                                 9,739
pipeline  2      an ACK frees the lines of the frame on the line         replay line reused while its frame is sent      426
pipeline  3      no skip when an ACK has passed the read pointer         frame sent from a released descriptor           2,685
========  =====  ======================================================  ==============================================  ==========

Map hold and the first link-up
------------------------------

With the map hold, no run of the message model leaves a sent ALIGN row
unanswered in its first training, whether one side or both start with a lane
still locking. The race is closed only for lanes that lock before either
hold runs out. A lane that locks later strands the ALIGN row, as BREAK 6
shows:

1. B starts with an x2 map (lanes 0 and 1), A with x4. Both exchange TRAIN
   rows and propose 0 while their holds run.
2. A's hold runs out and A proposes x2. B receives it, its own hold runs out,
   and B sends a TRAIN that proposes x2.
3. B's missing lane locks. B's map is x4 again, its hold restarts and it
   proposes 0.
4. A receives B's x2 proposal and sends its ALIGN row on x2.
5. B cannot align on that row while it proposes 0, so A waits for the training
   timeout.

The specification covers this case with the training timeout, so neither the
specification nor the design is at fault, and the testbench's training run
already checks the timeout. Without the hold (BREAK 7), a lane that locks at
any time during training strands the ALIGN row in the same way.

Decisions the specification leaves open
---------------------------------------

The models take the following rules. The RTL must follow them, and they are
proposed as text for the specification below.

1. A side that is aligned but not yet up discards frames, ACK, NAK and CREDIT.
   The partner can be up while this side trains again after a timeout, and
   this side's TRAIN rows then retrain the partner.
2. At the start of every training round a side forgets the partner's map,
   proposal, reset flag and round, so its proposal is 0 until a TRAIN of the
   new round arrives and an ALIGN row from an earlier round cannot align it.
3. A side sends its ALIGN row only after at least one TRAIN row with its
   current proposal has been sent. A side that agreed at once on hearing the
   partner's proposal would otherwise send ALIGN before the partner has seen
   a TRAIN that proposes the same mask (BREAK 4).
4. A CREDIT carries the grant at the moment it is sent.
5. Rewinds at link-up do not count towards the eight rewinds that start a
   retrain, and the count clears at a retrain.
6. A NAK whose frame has already been resent since the last rewind still acts
   as an ACK for the number before it.
7. The host reader holds the last written line of a frame that has not ended,
   so that ``m_axis_tlast`` can be given with the frame's last beat.
8. A core reset lasts longer than the partner's transmit FIFO, the line and
   the own deskew buffer take to drain (8 + 24 blocks of 2.56 ns against
   100 ns), so every block in flight towards the reset side is discarded.
9. A side's map hold restarts when training starts, because the partner's
   map is forgotten then, and at every TRAIN whose map differs from the last
   one received.

Counterexamples
---------------

Each case below was found by a model and is written as a test for the
testbench. Port A sends and port B receives, at x4 unless stated.

CE1, a NAK overtaken by the ACK of the same frame (message model)

1. Link up. A sends frame 0.
2. Frame 0 reaches B with a bad CRC-32. B queues NAK 0.
3. A's replay timer expires. A sends frame 0 again. B accepts it and queues
   ACK 0 while NAK 0 is still queued.
4. B sends ACK 0 before NAK 0, which the specification allows. A releases
   frame 0.
5. NAK 0 arrives at A and names a frame that is no longer in the window.

Under the rule as written, NAK 0 acts as ACK -1 (dropped) and rewinds to a
released frame. With sequence numbers that wrap, a NAK that stays queued can
also name a later frame and release it unsent. The fix is change 1 below.

CE2, a queued ACK from before a rebase (message model, BREAK 2)

1. Link up. A sends frame 0.
2. A's core reset is applied. A's replay buffer is emptied.
3. B, still up, accepts frame 0 and queues ACK 0.
4. A's TRAIN retrains B. A's reset flag is set, so both sides rebase.
5. A takes a new frame from the host, numbers it 0 and sends it. It is lost
   on the line.
6. B sends the ACK 0 queued in step 3. A releases the new frame 0, which B
   never received, and A's credit now exceeds B's free space.

The fix is change 2 below.

CE3, reset flag cleared only by CREDIT (message model, BREAK 5)

1. Both sides leave reset with the reset flag set, train and come up with a
   rebase.
2. B's CREDIT reaches A. A clears its flag and sends frame 0. B accepts it.
3. A's CREDIT to B is lost, so B's flag stays set. B's ACK 0 is lost too.
4. A's replay timer rewinds eight times without ACK progress and the link
   retrains.
5. B's TRAIN carries its reset flag, so both sides rebase. A renumbers frame 0
   as 0 and sends it, and B, expecting 0, accepts it a second time.

The fix is change 3 below.

CE4, CREDIT before link-up (message model)

1. A and B train. B sends TRAIN and ALIGN and its training times out just
   after, so B starts again.
2. A aligns on B's ALIGN row, sends its own ALIGN row and is up. A sends
   CREDIT.
3. B receives A's TRAIN and ALIGN, is aligned but has not sent ALIGN, and
   then receives A's CREDIT.

The specification does not say what B does with it. Decision 1 above covers
it, and the test checks that B's next TRAIN retrains A and that the link then
comes up on both sides.

CE5, lost NAK at zero credit (pipeline model)

1. VL 0 has a credit of 2. The host sends a one-line frame (frame 0) and the
   first line of a two-line frame on VL 0, leaving a credit of 0.
2. Frame 0 arrives with a bad CRC-32. B queues a NAK, and the NAK is lost.
3. No later frame is sent, because frame 1 cannot finish without credit, so
   B never sees a gap and sends no second NAK.

Only the replay timer recovers the link, after 4,250 cycles. The test checks
that frame 0 is delivered once after the timer and frame 1 after it.

CE6, lost CREDIT at zero credit (pipeline model)

1. As CE5 step 1. Frame 0 is delivered and read by the host, and B's grant
   goes up by one.
2. The CREDIT that carries it is lost.

A cannot finish frame 1 until the CREDIT refresh, 1,024 cycles later. The
test checks that the refresh resends the grant while no line is in flight.

CE7, a core reset that overlaps a training round (message model)

``make model`` applies a core reset only while both sides are up with no
TRAIN or ALIGN on the line. With the constant ``RESET_IN_TRAINING`` set, a
reset can fall in any state, and the rules without round numbers (before
change 6) give this counterexample after 2.1 million states (credit
equality):

1. The link comes up with a rebase. A sends frame 0 and B accepts it, and the
   ACK is lost.
2. A's replay timer rewinds twice without progress, so A retrains. Its TRAIN
   cuts B, and both sides exchange TRAIN rows that propose x4.
3. A's core reset is applied while its last TRAIN (reset flag clear) is still
   on its way to B.
4. B receives that TRAIN and sends its ALIGN row. A, in its first round after
   the reset, has heard B's TRAIN, aligns on the ALIGN row and comes up with
   a rebase.
5. B has sent its ALIGN row, so it keeps the reset flag of A's TRAIN from
   before the reset, and comes up without a rebase. B's CREDIT counts frame 0
   as free space that A's credit now includes.

The partner's reset flag taken from every TRAIN up to link-up, rather than
from the last one before the own ALIGN row, closes this trace but not the
case first written here: the two sides come up on different rounds, A's
reset falls while B is up, and B's TRAIN, ALIGN row and CREDIT, sent after
the reset from A's earlier round, bring A up with a rebase that B never makes
(found after 8.1 million states). An ALIGN row that carries the partner's
reset flag as received, with a side aligning only on its own flag, fails in a
third way (10.6 million states): B aligns on A's ALIGN row from before the
reset, whose TRAIN carried a set flag, and accepts a frame that A sent before
the reset after both sides have rebased. Every one of these ALIGN rows
answers a TRAIN that A sent before its reset, and a field of TRAIN that tells
the rounds apart is needed.

With the constant ``ROUNDS`` set, the model adds change 6 in a reduced form.
TRAIN carries the own round number and echoes the round of the partner's last
TRAIN, and a side sends its ALIGN row only after a TRAIN that proposes the
same mask echoes its current round. The ALIGN row is unchanged. With the full
change 6 (the ALIGN row also carrying the echo, and a side aligning only on
an ALIGN row that echoes its current round), removing either half alone gave
no counterexample (68.0 and 71.5 million states), so the sender's half is
kept. A round number is kept relative to its side's current round: the
current round, an earlier round 0 or another earlier round. A reset starts
the number again at 0, so a copy of an earlier round 0 held by the partner
matches the new round. When round 0 can come round again (BREAK 8, rounds
counted modulo 8 from the reset) the reset can restart the round in
progress, and the model finds the first trace again after 2.6 million states.
Round 0 is therefore used only for the first round after a reset, and later
rounds count 1 to 7. Rounds 1 to 7 are taken as far enough apart never to
meet, because a copy of a round lives only until its holder starts a new
round or sends its ALIGN row, and a round lasts a line delay at least.

The reduced change 6 gives no counterexample with a core reset in any state,
and it is adopted as change 6. The RTL and the testbench's partner follow
it. With every disturbance it takes the message model to 70.2 million states
and 383 s on three threads, past the five-minute limit, so ``make model-ce7``
runs it in three configurations. Each applies a core reset in any state,
training included, and leaves out a different part of the rest. Two
constants select the parts: ``LINE_ERRORS`` 0 keeps the line free of lost
blocks and bad CRC-32, and ``OTHER_EVENTS`` is the sum of the other
disturbances kept (1 lane lost at port 0, 2 lane lost at port 1, 4 retrain
write, 8 lanes still locking).

=======================  ===============  ===========================================  =========================================
Configuration            Constants        Contains, besides the core reset             Leaves out
=======================  ===============  ===========================================  =========================================
no line errors, port 0   LINE_ERRORS 0,   lane lost at port 0, retrain write, rewinds  line errors, lane lost at port 1, lanes
                         OTHER_EVENTS 5   by the replay timer                          still locking
no line errors, port 1   LINE_ERRORS 0,   lane lost at port 1, lanes still locking,    line errors, lane lost at port 0, retrain
                         OTHER_EVENTS 10  rewinds by the replay timer                  write
reset only               OTHER_EVENTS 0   line errors, rewinds by NAK and by the       lane loss, retrain write, lanes still
                                          replay timer                                 locking
=======================  ===============  ===========================================  =========================================

No run of the round rules has a line error together with a lost lane, a
retrain write or a lane still locking. ``make model`` has them together on
the rules without round numbers, with the core reset outside training. The
runs of ``make model-ce7``:

==========================================  ============  ========  =====================
Run                                         States        Time      Result
==========================================  ============  ========  =====================
reset in training, rules without rounds     2,178,611     9 s       CE7 (credit equality)
no line errors, port 0, rounds, BREAK 8     864,722       3 s       CE7 (credit equality)
no line errors, port 1, rounds, BREAK 8     722,438       3 s       CE7 (credit equality)
reset only, rounds, BREAK 8                 830,003       3 s       CE7 (credit equality)
no line errors, port 0, rounds              29,616,160    169 s     no error
no line errors, port 1, rounds              36,191,270    198 s     no error
reset only, rounds                          19,116,815    115 s     no error
==========================================  ============  ========  =====================

These runs are of the rules with change 8 (Partner round echo). They used
three threads (``make model-ce7 MODEL_THREADS=3``) while other builds shared
the machine (load average 12 to 13 on 15 cores), and the target took 10 min
29 s in all. On two threads the port 1 configuration ran past its 300 s
limit on the same machine. Before change 8 the three runs without BREAK
explored 28,747,666, 34,825,052 and 18,947,133 states (record
ce7-training-rounds). The state counts of the BREAK runs change from run to
run, because three threads share the search. ``make model`` gave the same
30,381,663 states as before in 157 s on three threads after change 6. It
was not run after change 8, whose flag stays false without rounds.

Changes to the specification
----------------------------

1. Frames, sequence numbers and retry, the NAK rules: add "A queued NAK is
   withdrawn when the frame it names is accepted." and replace "An ACK outside
   it is dropped." by "An ACK outside it is dropped, and so is a NAK for a
   number that is neither in the window nor the one after it."
2. Training and link-up, step 4: after "sequence numbers start again at 0, and
   credits restart as described below", add "A rebase clears the queued ACK
   and NAK on both sides."
3. Training and link-up, first paragraph: replace "cleared when it receives a
   valid CREDIT after a link-up" by "cleared when it receives, after a
   link-up, a control block other than TRAIN and ALIGN with a good CRC-8,
   START included". Item 5 and the last paragraph of Credits stay as they are.
4. Training and link-up, step 2: add "A side that is aligned but not up
   discards every block other than TRAIN and ALIGN." Step 1: add "The
   partner's map, proposal and reset flag are forgotten whenever training
   starts." Step 3: replace "When a received TRAIN proposes" by "When at least
   one TRAIN row with the own current proposal has been sent and a received
   TRAIN proposes".
5. Resets, core_rst_n: replace "Frames held in either buffer are lost." by
   "After a reset of the sending side, the frames in its replay buffer that
   the partner has not accepted are lost. After a reset of the receiving
   side, the frames in its VL buffers are lost, and the partner sends again
   every frame it has not seen acknowledged, so the host can receive again
   frames that it had already read before the reset."
6. Training and link-up (adopted): give TRAIN a training round number in
   P[15:13] that a side sets to 0 at its core reset and moves on at each
   later start of training, counting 1 to 7, and an echo of the round of the
   partner's last TRAIN in P[25:23]. A side sends ALIGN only after a received
   TRAIN that proposes the same mask echoes its own current round. The model
   finds no counterexample (CE7) in any configuration of ``make model-ce7``.
7. Training and link-up, step 1 (adopted): after "cannot lead to a narrow mask that the
   partner leaves later", add "A lane that locks more than 1,024 cycles after
   the last change to either map can still leave a sent ALIGN row
   unanswered, and the link then comes up after the training timeout."
8. Training and link-up, step 3 (adopted): a side sends ALIGN only once
   TRAIN rows echoing the partner's current round have been sent and that
   round has not changed for 16 core cycles. In the model a side sends its
   ALIGN row only after it has sent a TRAIN since the partner's round it
   holds last changed. The three configurations of ``make model-ce7`` give
   no error with the rule (Partner round echo, below).

Partner round echo
------------------

The rules of change 6 let a side answer the first TRAIN of the partner's
new round at once, when that TRAIN proposes the same mask and already echoes
the side's own round. Its ALIGN row then follows TRAIN rows that still echo
the partner's old round, and the partner, which waits for an echo of its own
round, keeps sending TRAIN until the training timeout. The message model does
not see this, because it checks safety and the timeout always ends the wait.
The testbench's ring run showed it: after the transmit restripe's room check
moved one cycle (Chaffinch-LNK plan, Top level), its x1 retrains beside a
live lane outside the mask hit the training timeout 29 times, and the run
passed its 400 us limit. Change 8 holds the ALIGN row until the partner's
round has been echoed, and the run then ends at 76 us.

In the model the rule only narrows when a side may send ALIGN, so it cannot
add a trace, but it adds a flag to each side's state. The three runs of
``make model-ce7`` with it are in the table under Counterexamples.

What the models leave out
-------------------------

- Frames flow one way in the message model. The reverse direction's frames,
  ACK and NAK are the same rules with the ports swapped.
- One VL in both models, so the round robin of the reader and the sharing of
  the replay buffer between VLs are not checked. Frames are one line long in
  the message model.
- The message model carries one message each way at a time. The deeper
  channel (two messages each way) ran past 87 million states without an
  error and did not finish.
- Line errors are applied only while both sides are up, so training is
  checked on an error-free line apart from the timeout.
- ``make model`` applies a core reset only outside a training round, on the
  rules without round numbers. ``make model-ce7`` applies it in any state,
  and its three configurations on the round rules each leave out part of
  the other disturbances (see CE7). The round model holds at most one copy
  of a round per place, and takes rounds 1 to 7 never to meet.
- Lane maps are x4 or x2 on lanes 0 and 1, and LINK_CONTROL.lane_allow is
  all four lanes. A lane still locking is there only at the start of a run,
  and a run that has one gets no other disturbance.
- The map hold is ordered, not counted (see Message model), and the wait for
  a proposal that has held for 16 cycles before ALIGN is not modelled.
- The first link-up check covers the first training of a run only. The
  retrains after a lost lane, a retrain write or a reset are checked for
  safety and for stuck states, not for a needless training timeout.
- Neither model checks progress under fair channels. Both contain the
  property ("liveness", enabled by the constant ``PROGRESS``), but its proof
  took far more than five minutes. The stuck-state check (every reachable
  state has a rule that changes it) is on, and it found CE5 and CE6.
- The pipeline model has no training and no reset, and a retrain is applied
  as an instant cut and link-up.
- Block-level effects (rows, FILL, SKIP, lane skew, the CRC values) are in
  the testbench, not in the models.
