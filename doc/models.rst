Protocol models
===============

The ingress manager and the matcher carry the block's ordering and credit
rules. Before their RTL is written, those rules are checked in two Murphi
models, each at two ingress and two egress ports and two flit slots per
ingress port, the smallest size at which requests collide. The message model
treats each unit as a handler of messages. The pipeline model runs one
ingress manager cycle by cycle, with its registers and tables as the RTL will
have them. Both check ownership of slots and credits, the data of each flit,
the order rules and freedom from deadlock. The rules and decisions that the
models settle are listed below, and the specification takes them over.

Running the models
------------------

The models need the Debian package ``rumur``. Each model is translated to C,
compiled with ``-O2 -mcx16`` and run on one thread. You run both with::

    make model

and the broken variants with::

    make model-faults

The target ``model`` fails if either model reports an error. The target
``model-faults`` builds each broken variant from the model source by setting
its ``FAULT`` constant, and fails unless the variant reports the error listed
for it. Generated C, verifiers and logs are placed in ``build/model/``. Each
log holds the trace of the first error, as the changes from one state to the
next. Neither target runs in CI.

The sources are ``model/messages.m`` and ``model/ingress_pipeline.m``. The
script ``model/run_model.sh`` runs one model or one variant and reports its
progress.

.. table:: Results on one core

   ==============  ==========  ===========  ========
   model           states      rules fired  run time
   ==============  ==========  ===========  ========
   message model   2,189,140   14,558,692   201 s
   pipeline model  915,057     5,904,807    112 s
   ==============  ==========  ===========  ========

Both models report no error. The times are for the check alone, and
generating and compiling each verifier adds one to three minutes. A model
whose check runs past five minutes must be cut down further, and this
document must then say what the cut leaves out. All broken variants fail as
listed, each within a minute.

Sizes
-----

The models keep the rules of the block and scale its sizes down as follows.

.. table:: Sizes in the block and in the models

   ======================  ========  =================  ================
   quantity                block     message model      pipeline model
   ======================  ========  =================  ================
   ingress ports           8         2                  1, and discard
                                                        events of a
                                                        second
   egress ports            8         2                  2
   ordering classes        3         3                  posted and
                                                        completion
   slots per ingress port  32        2                  2
   beats per flit          16        a head and a tail  4 (2 words)
   posted count width      7 bits    2 bits             2 bits
   near the end of a flit  8 beats   tail left          2 beats
   read buffer             4 beats   none               3 beats
   egress queue            2 to 9    none               none
   ======================  ========  =================  ================

The posted counts are cut to 2 bits so that half their range equals the slot
count. A completion's record can lead the dequeue count by no more than the
posted flits held in the other slots. It can trail the count only by posted
flits that arrived after the completion and left first. The round robin among
classes lets at most one such flit leave before each completion ahead of it
in its queue and before the completion itself, and each of these flits holds
a slot, so the trail is also below the slot count. Half the range must
therefore be at least the slot count. The models check this at 2 slots with
2 bits. At full size 7 bits give 64 against 32 slots, twice the margin.

Both models keep the counts relative to the dequeue count, because the rule
compares only differences modulo the range. One state then stands for all
absolute count values. The egress queue is left out of both models. A pause
stalls the crossbar connection directly, as a full queue does.

Message model
-------------

The sender, the ingress manager, the matcher, the crossbar and the egress
port exchange the messages below. A message that its receiver does not
expect in its current state is an error.

.. table:: Messages

   ==================  ====================  ================================
   message             from, to              error when it arrives
   ==================  ====================  ================================
   flit head           sender, ingress       a flit is open, no credit is
                                             outstanding while the port is
                                             up, or no slot is free
   flit tail           sender, ingress       no flit is open
   credit              ingress, sender       the port is down, or the sender
                                             already holds as many credits
                                             as slots
   port up, down       ingress, sender       twice in a row
   accept              matcher, ingress      a flit is pending, or no head
                                             for that egress is eligible
   head or tail part   ingress, egress       a second head, or a tail
                                             without a head, on one
                                             connection
   port enable         register block        none, a level seen by the
                                             ingress and the matcher
   credit limit        register block        none, a level seen by the
                                             ingress
   pause, resume       downstream, egress    none, a level
   ==================  ====================  ================================

A flit is linked into its VOQ when its head arrives, so it can be matched and
its head read before its tail arrives. The tail is read only after it has
arrived. A slot returns to its ingress port when the tail has been read or
the flit is discarded. The matcher may connect any ingress port and egress
port that both take part, and it tracks one pending connection for each. An
egress with a connection holds a second one at most.

The model checks the following.

* A slot is free, queued in one VOQ, pending or running, and in one place
  only.
* The credits held by the sender plus the heads in flight equal the count of
  credits outstanding, which never exceeds the free slots while the port is
  up.
* The matcher holds a pending connection for an ingress port just while
  its accept is in flight or its flit is pending.
* No flit leaves ahead of an earlier flit of the same ingress, egress and
  class, and no completion leaves ahead of an earlier posted flit from the
  same ingress to the same egress.
* A part is read only after it was written, and a connection carries one
  head and one tail in that order.
* Whenever flits are held, some rule other than the environment's can fire.
  Releasing a pause counts, because no egress stays paused.

To stay within five minutes the model leaves out the following.

* The matcher's round-robin pointers, iterations and starvation rule. Any
  legal match may be taken, so all pointer states are covered but fairness
  (Raisin-VOQ design review, DR3) is not checked.
* Cycle timing. Each channel holds one message, and credits and ing_up reach
  the sender at once. The pipeline model checks the timing.
* Ingress port 1 holds one flit at a time, sends posted flits to egress 0
  only, is always up and has no credit loop.
* Only ingress port 0 is disabled and gets new credit limits, only egress
  port 1 is disabled, and only egress port 0 is paused. Non-posted flits and
  completions travel from ingress 0 to egress 1 only.
* Discard counters, the egress queue, egr_up and resets.

Pipeline model
--------------

One rule is one edge of core_clk. Its parameters are the inputs of the
cycle, and each register takes its next value from the current ones. The
model contains the input and transport registers, the beat pairing register,
the write staging register, the write and read phase bit, the free list, the
slot table (words written, egress, class, completion record and link), the
VOQ heads and tails, the posted counts, the class pointers, the SRAM with
writes that replace the word and read data valid for one cycle, the pending
and running flits, the read buffer, the crossbar input register, the request
and status registers, ing_up, the count of credits outstanding, ing_credit
and the discard events.

Its environment is a sender that keeps the credit rule and may pause between
words, a matcher that accepts as soon as the registered request and status
allow, an egress 0 that may hold its connection (a pause, or the other
ingress port using it), configuration writes on alternate edges, and a
second ingress port whose discards for egress 1 fall in the same cycles as
those of the modelled port.

The model checks the following.

* A slot is in the free list, in one VOQ, pending, running or in the write
  pipeline before its first word is written, in one place only, and the
  free count matches the free list.
* The credits outstanding never exceed the free slots, and ing_credit is
  never high while ing_up is low.
* A word read has been written and holds the beats of the flit read.
  The crossbar receives the beats of the connected flit in order, and the
  read buffer does not overflow.
* At dequeue, no earlier flit of the same egress and class, and for a
  completion no earlier posted flit to the same egress, is still queued.
* At most two flits start while the port is disabled, the open one and one
  whose beat 0 arrives in the first cycle with ing_up low.
* Each discard event is counted once, and the count for an egress is the sum
  over ingress ports.
* While flits are held, the state changes at least every 5 cycles unless the
  sender is inside a flit, egress 0 is held, or a beat or register write
  arrives.

To stay within five minutes the model leaves out the following.

* The other ingress port's flits and connections. The hold of egress 0
  stands for them.
* Credit limit changes, non-posted flits and pauses of the sender within a
  word. The message model changes the limit under traffic.
* Matcher timing other than an accept at the first allowed cycle.
* One of the two alignments of cfg_clk to the write and read phase.
* Beats that break the ingress protocol (a beat outside a flit, ing_sof
  inside a flit, class 3), counters other than discards, and resets.

Decisions
---------

The plan (Raisin-VOQ architecture, Units) leaves the following open, and the
models take the decisions below. Where the RTL or the specification
(Raisin-VOQ Specification, Ingress manager and Credits, enables and
discards) decides otherwise, change the pipeline model to match and run it
again.

.. table:: Decisions

   =========================  ===============================================
   item                       decision
   =========================  ===============================================
   slot taken                 The free list is popped at the edge that loads
                              beat 0 into the input register. The credit
                              rule of a cycle uses the free count of that
                              cycle, which already excludes each flit whose
                              beat 0 has been loaded.
   slot returns               The free list takes two returns in one cycle,
                              from the last read of a flit and from a
                              discard.
   credit at the fall         No credit is returned at the edge where ing_up
                              falls, so ing_credit is never high while
                              ing_up is low.
   ing_up fall                Once the enable bit is clear, ing_up falls at
                              the edge that loads the last beat of the open
                              flit, or at an edge with no flit open and no
                              beat arriving. It rises at the edge after the
                              bit is set.
   VOQ link and dequeue       When a flit is linked into a list in the cycle
                              its only entry is dequeued, the new flit
                              becomes the head. The list needs this bypass.
   discard choice             A discard picks, round robin from the class
                              pointer, among the eligible heads for that
                              egress that are fully received. It moves the
                              class pointer as an accept does. Any fair
                              order will do, for example a scan that moves
                              to the next class when the head of its class
                              is not ready. An order that can pass over a
                              fully received completion for good fails.
   eligible completion        A completion is discarded only once eligible.
                              A posted flit discarded counts as dequeued.
   read issue                 A read is issued only when the buffer can take
                              both its beats even if the crossbar input
                              register takes none until they land. With the
                              model's read latency of two edges, that is at
                              most 1 beat waiting in a 3-beat buffer, and a
                              read every second cycle keeps full rate.
   pending start              The pending flit becomes the running flit at
                              the edge after the current flit's last read is
                              issued, or at once when the engine is idle.
   near the end               An ingress port takes part in matching only
                              while no flit is pending, its crossbar input
                              register was not refused in the last cycle,
                              and at most 8 beats wait to be loaded into
                              it. The count must not tell flits apart by
                              slot number. The model counts every beat in
                              the read engine, read or not.
   enable and accept order    The matcher and the ingress manager see an
                              egress enable in the same cycle, and no
                              discard is made in a cycle that processes an
                              accept. An accept issued before a disable is
                              therefore always taken first.
   discard counting           Each ingress port holds a 2-cycle event per
                              discard, with at most one discard every 2
                              cycles. The register block adds, at each
                              cfg_clk edge and for each egress, the number
                              of ingress ports whose event names it.
   =========================  ===============================================

Findings
--------

With the decisions above both models pass. While they were built, the
pipeline model showed that the beats of the running flit cannot be counted
by slot number. A slot can be freed, refilled and its new flit made running
while beats of its previous flit still wait behind a paused egress, so the
count runs past the flit's length. The near-end status therefore counts
the beats still in the read engine, as the decision above states.

An earlier version of the specification allowed discards in any class order. Broken variant 5 of
the message model shows that the order must be fair. If a fully received
completion for a disabled egress is passed over while later posted flits
for that egress are discarded, each of them counts as dequeued and the
completion's record falls behind. Once it is half the count range behind,
the completion is no longer eligible, and if the egress is enabled again it
waits for posted flits that may never come. At full size this takes 64
posted flits passing one completion, which a scan that moves on whenever
the head of its class is not ready cannot do.

A trace of an earlier version of the message model also showed an ingress port whose reads were
all issued, with its last beats held by a paused egress, being matched to a
second egress that then stayed reserved for the whole pause. This costs
throughput only, which the models do not check, and it is the case of the
review's finding DR6 on the ingress side (Raisin-VOQ design review, DR6).
The near-end rule above keeps such a port out of matching.

Counterexamples and their tests
-------------------------------

Each counterexample below is a directed scenario in one testbench run, named
at the end of its row. Where the failing case needs two internal events in
one cycle, the scenario repeats its stimulus with the deciding event moved
one cycle or one beat at a time over a window of 40 cycles or a flit, so that
one repetition hits the coincidence. Each scenario ends with all flits
drained and compares each flit with the reference model.

.. table:: Counterexamples

   ==  =======================  =================================================
   #   source                   failing case and test
   ==  =======================  =================================================
   1   pipeline model, beats    Ingress 0 sends flit A to egress 0, and
       counted by slot          egr_pause[0] is raised after A's last word is
                                read, with beats of A still in the read engine.
                                All other slots are filled with flits for a
                                paused egress 1, so that the next flit B, for
                                egress 1, takes A's slot. B is accepted and
                                running while A's beats wait. Test: with that
                                setup, check that ingress 0 takes no new match
                                while A's beats wait and that A and B leave
                                whole, A first. Check also that egress 1 serves
                                another ingress port at full rate meanwhile.
                                Run: test=pause, refill at each beat.
   2   pipeline model, variant  A posted flit from ingress 0 to egress 1 is
       1 (discard in an accept  accepted, and PORT_ENABLE bit 9 is cleared so
       cycle), message model,   that the core sees it in the cycle the accept
       variants 2 and 3         reaches the ingress manager. The message
                                model also discards a pending flit and lets
                                the disable overtake the accept. Test: sweep
                                the clearing write over the window around the
                                match, also with a second flit to egress 1
                                pending behind a running one. The granted
                                flits must leave whole on egress 1 and only
                                the unmatched ones be discarded and counted.
                                Run: test=enables, egress 1 disable sweep.
   3   pipeline model, variant  The sender holds credits for all free slots
       2, message model,        and starts a flit, and the block returns a
       variant 4 (credits       further credit against the limit alone.
       against the limit)       Test: pause egress 0 and fill all 32 slots
                                with flits for it, then clear and set
                                PORT_ENABLE bit 0, and lower and raise
                                CREDIT_LIMIT[0] under traffic. The credits
                                returned minus the flits started must never
                                exceed the free slots, and no flit may be
                                dropped. Run: test=enables, 32 slots full.
   4   pipeline model, variant  Flits A and B from ingress 0 to egress 0 are
       3 (read without buffer   back to back, B is accepted near the end of
       room)                    A, and egr_pause[0] is raised while the last
                                beats of A wait in the read engine. B's first
                                word is read into a full buffer. Test: send
                                the two flits, raise egr_pause[0] at each beat
                                of A in turn and hold it 50 cycles. No beat may
                                be lost or repeated, and B must follow A
                                whole. Run: test=pause, pause at each beat.
   5   pipeline model, variant  The sender stops after beat 1 of a flit for an
       4 (read before write)    idle egress, so the flit is cut through and its
                                second word is read before it is written.
                                Test: drop ing_valid for 30 cycles after beat
                                2k+1, for each k from 0 to 6, on an idle
                                switch. The egress must wait and then deliver
                                all 16 beats intact. Run: test=pause,
                                sender stops inside a flit.
   6   pipeline model, variant  Ingress 0 and ingress 1 discard a flit for
       5 (one count per         egress 1 in the same cycle. Test: disable
       egress and cycle)        egress 1 while both ports hold fully received
                                flits for it, sweep the arrival of the second
                                port's flits over the window, and check that
                                DISCARD_COUNT[1] grows by the number
                                of flits discarded. Run: test=enables,
                                two-port discard sweep.
   7   pipeline model, variant  A completion and then a posted flit from
       6, message model,        ingress 0 reach egress 1, and the posted flit
       variant 1 (equality      leaves first, by an accept or by a discard.
       test)                    The completion then waits for a count that no
                                longer comes. Test: with egress 1 paused, send
                                a completion and then a posted flit, and
                                release the pause. Repeat with egress 1
                                disabled. Both flits must leave or be
                                discarded. Then send 130 posted flits between
                                two completions on one pair. Run:
                                test=ordering, 130 posted between completions,
                                and test=enables, completion discard.
   8   pipeline model, variant  PORT_ENABLE bit 0 is cleared while the sender
       7 (ing_up falls only in  sends flits back to back with credits to
       an idle cycle)           spare, and ing_up never falls. Test: stream
                                back-to-back flits and clear the bit at each
                                beat of one flit in turn. ing_up must fall at
                                the end of the open flit, and at most one more
                                flit, whose beat 0 arrives in the first cycle
                                with ing_up low, may be stored. Run:
                                test=enables, ingress 0 disable at each beat.
   9   pipeline model, variant  Two posted flits from ingress 0 to egress 0
       8 (link without the      arrive back to back, egress 0 is held, and the
       bypass)                  accept of the first is processed in the cycle
                                the second's first word is linked. The second
                                flit drops out of its list. Test: send the two
                                flits and sweep the release of egr_pause[0]
                                over the window. Both must leave, in order.
                                Run: test=ordering, release sweep.
   10  message model, variant   Egress 1 is disabled. Ingress 0 sends a
       5 (discards in any       completion and then posted flits for egress 1,
       class order)             and the posted flits are discarded while the
                                fully received completion waits. Egress 1 is
                                then enabled and the completion stalls. Test:
                                with egress 1 disabled, send a completion
                                followed by 70 posted flits for egress 1 at
                                full rate, then enable egress 1 and send a
                                posted flit and a completion. Every flit must
                                be discarded or delivered, and DISCARD_COUNT[1]
                                must match the discarded ones. Run:
                                test=enables, completion discard.
   ==  =======================  =================================================
