.. ============================================================================
.. models.rst : Murphi models of the filter protocol and slice pipeline
.. ============================================================================

=============================
Sphalerite-SF protocol models
=============================

1 Models
========

The coherence protocol of the filter is checked by two Murphi models in
``model/``, each explored exhaustively by rumur. The message model follows
one region through the slice, the front end, the link agent, the other
socket and DRAM, and lets any message in flight overtake any other. The
pipeline model runs the slice lookup pipeline edge by edge, with its
tables, set interlock and reservations, against an environment that may
present any input at any edge.

``make -C model`` generates the C verifier of each model with rumur,
compiles it with ``cc -std=c11 -O2 -mcx16`` and runs it. The generated C,
the binaries and the logs are written to ``build/model/``. A run fails when
the verifier reports an error or a deadlock, or when its log lacks the line
``No error found``. The pipeline verifier runs on 4 threads
(``MODEL_THREADS``). The models are not part of CI.

The results of ``make -C model`` with rumur 2025.02.02 are listed below.

=================  ==========  ===========  ==========  =====================
Model              States      Rules fired  State size  Run time
=================  ==========  ===========  ==========  =====================
``sf_message``     10,164      41,177       169 bits    1 s, 1 thread
``sf_pipeline``    4,001,994   29,373,314   108 bits    80 to 90 s, 4 threads
=================  ==========  ===========  ==========  =====================

Both models pass with the design as specified, together with the change
to the E6 probe checks that the pipeline model showed to be needed (6.1
and 6.2).

2 Message model
===============

2.1 Contents
------------

The message model holds one region with one line, two local reads, one
remote request, two tracker entries, one probe entry and one recall entry.
Messages travel in a network of eight slots, and any one of them may be
delivered next. A receiver that gets a message that its state does not
expect stops the run with an error. The slice handles each message in one
step, so the model checks the protocol and not the pipeline.

The agents and their state are listed below.

==============  =================================  ==============================================
Agent           State                              Steps
==============  =================================  ==============================================
Front end       each read idle, waiting,           sends each read once, and after a BYPASS reads
                bypassed or done                   DRAM and sends the completion in one step
Slice and top   record bit, tracker entries,       decides each read as the interface
                probe entry (free, open,           specification states (sections 5.1 and 5.2),
                cancelled), recall entry (free,    opens a recall for the remote request, sends
                waiting, granted), match set,      the grant once the match set is empty and a
                grant credits, grant FIFO          credit is held, counts the first pulses as
                                                   initial credit and closes the recall on a
                                                   later one
Link agent      initial pulses sent, grant held,   forwards the remote request, gives ownership,
                delivered, freed                   frees the grant, answers the probe
Other socket    line absent, clean or dirty, and   writes the line up to version 2, evicts it,
                its version                        sends a write-back for a dirty line
DRAM            version of the line                takes the write-back
==============  =================================  ==============================================

The other socket may hold the line, clean or dirty, when the run starts, so
a region probe can meet a write-back on its way to DRAM.

2.2 Interface rules
-------------------

The model keeps the link agent rules of the interface specification
(sections 4.3 and 5.4) and the recall release of section 5.4. Each rule is
a constant of the model, true in the committed model. The effect of
setting each one false is given below.

===========================  ==========================================  ===========================
Constant                     Rule                                        Set false
===========================  ==========================================  ===========================
``RELEASE_ON_FREED_GRANT``   a recall stays open until the pulse that    counterexample 6.3
                             frees its grant
``AGENT_WAITS_WRITE_BACK``   no copy is reported while a write-back of   counterexample 6.4
                             the region is on its way to DRAM
``AGENT_FREES_DELIVERED``    a grant is freed only after the other       counterexample 6.5
                             socket holds its line, so a later probe
                             answer sees it
``AGENT_INITIAL_FIRST``      the initial pulses come before any          no error, 11,412 states
                             freed-grant pulse
===========================  ==========================================  ===========================

3 Pipeline model
================

3.1 Contents
------------

The pipeline model holds one set of two ways, two tracker entries, one
recall entry and one probe entry, and requests to two regions. One rule
fires at each clock edge and moves every stage at once. It computes the
next state from the registers as they stood before the edge, so two
updates at one edge act as they would in the RTL.

The stages are modelled as follows.

==========  =====================================================================
Edge        Model
==========  =====================================================================
E3          local and remote requests are written to one-entry ingress queues
E4          the arbiter takes one ready request, or the write slot takes the
            edge, and the macro captures the set
E5          read data, tag compare, victim, and the tracker, recall and probe
            compares, all against the tables as they stood before this edge
E6          verdict, tracker allocation, probe entry, recall entry, decision
            queue write, and the decision to write
write slot  the edge after E6, in which the way is written
==========  =====================================================================

The tables and queues are sized as follows.

=================  ==============================================================
Item               Model
=================  ==============================================================
Way                valid, region. The state field has one value, remote-free
Pseudo-LRU         one bit, written by an install
Tracker entry      valid, region
Recall entry       free, waiting or granted, with region and match set
Probe entry        free, open or cancelled, with region
Install queue      one flag per probe entry, set by a response with no copy
Decision queue     2 slots, reserved at E4
Grant credit       1 initial credit, and a grant FIFO of one entry
=================  ==============================================================

3.2 Pipeline rules
------------------

A lookup does not issue while a remote request or an install is in E4 or
E5 at the edge before, or while the write slot is taken. In one set this
places every write after the lookup ahead of it and before any lookup
behind it. A local read issues only with a decision slot reserved, and a
remote request only with the recall entry reserved. Among ready requests
the arbiter may take any, and it never leaves an edge idle while one is
ready. Completions free tracker entries at any edge without a slot.

At E6 the model applies the rules below.

===============  ==================================================================
Request          Rule at E6
===============  ==================================================================
Local read       BYPASS when the read hit, no recall entry matched at E5 or was
                 written at the previous edge, no probe entry matched at E5 or
                 was written at the previous edge, and a tracker entry was free
                 before this edge. On a miss, a probe is sent on the same
                 conditions when the probe entry is free.
Remote request   The match set is the E5 tracker match, plus the entry allocated
                 at the previous edge to the same region, masked with the
                 tracker valid bits after this edge's completions. Probe entries
                 matched at E5 or written at the previous edge for the region are
                 cancelled. The recall entry is written, and a hit way is
                 invalidated in the write slot.
Install          Skipped when its probe entry was cancelled before this edge or
                 the region hit at E5. Otherwise the write slot writes the first
                 invalid way, or the way that pseudo-LRU names. The probe entry
                 is freed.
===============  ==================================================================

A grant leaves at the edge after its match set empties, when a grant
credit is held. The first credit pulse is initial credit, and each later
pulse closes the granted recall.

The constant ``PROBE_PREVIOUS_EDGE`` adds the probe entry written at the
previous edge to the local read's probe check and to the remote request's
cancel. With it false the model finds counterexample 6.1.

3.3 Environment
---------------

The environment is free within the interface rules, as listed below.

======================  ============================================================
Input                   Freedom
======================  ============================================================
Local, remote request   any edge and either region, while the ingress entry is free
                        at that edge
Completion              any edge after its entry is allocated, even before the
                        decision leaves
Decision credit         any time
Probe answer            a copy at any time, no copy only while the other socket holds
                        no line of the region, and the response arrives any time later
Grant                   taken by the agent any time after it leaves, and the other
                        socket then holds the region. Its pulse comes any time later
Other socket            may give up the region at any time
End of traffic          requests stop for good at any time
======================  ============================================================

A grant that has left and not yet reached the agent counts as held, for
the checks, because nothing then stops the other socket from writing.

4 Checks
========

The properties below are checked in every reachable state or step.

==============  ==========================================  ==========================================
Property        Message model                               Pipeline model
==============  ==========================================  ==========================================
Ownership       no bypassed read is open while the other    no tracker entry is valid for a region
                socket holds the line or a grant to it is   that the other socket may write, and no
                on its way, and no grant leaves while one   grant leaves while one is valid for its
                is open                                     region
Record          the region is recorded only while the       a way is valid only for a region that
                other socket holds nothing and no           the other socket may not write, and a
                write-back is on its way                    region has at most one way and one
                                                            probe entry
Data            a bypassed DRAM read returns the latest     not modelled
                version of the line
One answer      a decision is taken only by a waiting       a decision or a grant is written only
                read and a grant only by a waiting agent,   for an open request, and E6 always finds
                and the final state needs every answer      its reserved decision slot or recall entry
Order           a recall closes only after the agent has    a pulse closes only a granted recall
                freed its grant, and a pulse with no grant
                held is an error
Deadlock        every state without an enabled step is      after requests stop, a state that no step
                the final, quiescent state                  changes is a deadlock
==============  ==========================================  ==========================================

Note that a bypassed read counts as open from its decision until its
completion reaches the slice.

5 Further runs
==============

The runs below were made by hand on a copy of a model with the constants
or rules shown changed. They are not part of ``make -C model``.

=========================  ===================================  ============  ============  ==========
Model                      Change                               Result        States        Run time
=========================  ===================================  ============  ============  ==========
``sf_message``             ``INITIAL_CREDITS`` 1                no error      5,124         1 s
``sf_pipeline``            ``INITIAL_CREDITS`` 2                no error      4,647,420     98 s
``sf_pipeline``            ``PROBES`` 2                         no error      10,405,350    243 s
``sf_pipeline``            ``PROBES`` 2, install skip on hit    no error      10,405,350    230 s
                           removed
``sf_pipeline``            ``REGIONS`` 3                        not finished  over 40 M     stopped at
                                                                                            20 min
``sf_pipeline``            ``PROBE_PREVIOUS_EDGE`` false        6.1           first error   1 s
``sf_pipeline``            ``PROBES`` 2,                        6.2           first error   1 s
                           ``PROBE_PREVIOUS_EDGE`` false
=========================  ===================================  ============  ============  ==========

The pipeline model was also run with single rules removed, to show which
rules the design needs. The results are listed below.

===================================================  ====================================
Rule removed                                         Result
===================================================  ====================================
entry allocated at the previous edge, in the match   grant leaves with a bypassed read in
set                                                  flight (16 steps)
mask with tracker valid after this edge's            deadlock, the grant waits for ever
completions                                          (26 steps)
completion clears its bit in the recall entry        deadlock (19 steps)
set interlock                                        a region is recorded while the other
                                                     socket may write it (12 steps)
install skip when the entry is cancelled             the same (13 steps)
recall entry reserved at E4                          a remote request reaches E6 without
                                                     a recall entry (8 steps)
recall check in the BYPASS verdict                   no error
recall written at the previous edge, in the          no error
BYPASS and probe checks
install skip when the region hits                    no error, with one or two probe entries
===================================================  ====================================

The last three rules are never needed. Because of the set interlock, a
remote request's invalidation reaches the macro before any later lookup of
its set, and no lookup can be one slot behind a remote request. A region
cannot be recorded again while its recall is open, because its probes are
blocked and an earlier probe is cancelled. Once a region can have only one
probe entry (6.2), no second install of it reaches E6. The three rules
cost little and are kept as a margin.

6 Counterexamples
=================

6.1 Probe opened one slot ahead of a remote request
---------------------------------------------------

With the probe entry checked only through the E5 compare, a remote request
one slot behind a local read misses the probe entry that the read opens,
and does not cancel it. The trace below starts from reset with one grant
credit returned before edge 6. Region X is not recorded.

======  ======================================================================
Edge    Event
======  ======================================================================
1       local read of X and remote request to X are written to ingress
2       read at E4
3       remote request at E4, read at E5 (miss, no probe entry)
4       read at E6: SNOOP, probe entry opened, probe of X on ``n_snp``.
        Remote request at E5, whose probe compare saw the table before
        this edge
5       remote request at E6: no probe entry matched, so none is
        cancelled. Recall entry written with an empty match set
6       grant of X leaves on ``n_gnt``. The agent has answered the probe
        with no copy, because the grant had not reached it, and the
        response is in the install queue. Install at E4
7       install at E5: miss
8       install at E6: entry not cancelled, no hit, so the write slot is
        taken. Probe entry freed
9       X written as remote-free while the other socket owns a line of X
======  ======================================================================

Once the agent frees the grant, the recall closes, and the next local read
of X is given BYPASS while the other socket holds a line of X. A fix
through the install alone does not work. If the install is skipped when
its E5 compare finds the recall entry, the model still fails, because the
response can arrive after the pulse that closes the recall (17 steps).

Fix: at E6, a remote request also cancels the probe entry written at the
previous edge when its region is the request's. This reuses the region
compare between E6 and E5 that the match set already needs for the entry
allocated at the previous edge. The interface specification (section 5.3)
already requires every open probe to be cancelled, so the pins do not
change.

Test: a local read of an unrecorded region X and a remote request to X in
one slice, with the offset between them swept from -3 to +3 cycles so
that one offset places the read one slot ahead. The link agent answers
the probe with no copy before it takes the grant, and frees the grant
after that. A later local read of X must receive SNOOP, and
``INSTALL_COUNT`` must not change.

6.2 Second probe for one region
-------------------------------

With two probe entries and the probe entry checked only through the E5
compare, two local reads of one unrecorded region X one slot apart both
send a probe. The first read opens an entry at E6 on edge 4, and the
second read's E5 compare, registered on edge 4, does not see it. On
edge 5 the second read opens a second entry for X. This breaks the rule
of the interface specification (section 7.2) that at most one probe is
sent. With the cancel of 6.1 in place and this check left out, a run
stopped after 10 minutes and 28 million states had found no region
recorded twice. The second install reads the set after the first
install's write and is skipped.

Fix: the local read's probe check at E6 also counts the probe entry
written at the previous edge for its region, with the same compare as in
6.1. With both fixes and two probe entries the model passes (section 5).

Test: two or three local reads of one unrecorded region X on consecutive
cycles, then at 2 and 3 cycles apart. Exactly one probe of X may leave on
``n_snp``.

6.3 Recall closed when the grant leaves
---------------------------------------

This trace shows why a recall must stay open until the agent frees its
grant. It is found with ``RELEASE_ON_FREED_GRANT`` false.

1. Both reads of X are sent. The agent returns one initial credit.
2. The other socket asks for ownership. The slice opens a recall with an
   empty match set, sends the grant and closes the recall.
3. The slice takes read 0, a miss, gives SNOOP and sends a probe.
4. The agent answers no copy, because the grant has not reached it. The
   slice records X.
5. The slice takes read 1 and gives BYPASS while the grant is on its way.

Test: the link agent holds the grant and withholds ``n_gnt_credit`` while
a local read of the region arrives. The read must receive SNOOP and send
no probe.

6.4 Probe answered before a write-back lands
--------------------------------------------

This trace is found with ``AGENT_WAITS_WRITE_BACK`` false. The other
socket starts with the line dirty at version 1, and DRAM holds version 0.

1. Both reads are sent. Read 0 misses, receives SNOOP and sends a probe.
2. The other socket evicts the line, and its write-back is on its way.
3. The agent answers no copy, and the slice records X.
4. Read 1 receives BYPASS and reads DRAM before the write-back lands. It
   returns version 0 while version 1 is the latest.

The rule binds the link agent, and the block cannot detect its breach. The
bench's link agent model must keep it.

6.5 Grant freed before ownership is given
-----------------------------------------

This trace is found with ``AGENT_FREES_DELIVERED`` false.

1. Both reads are sent, and the agent returns its two initial credits.
2. The remote request is granted at once. The agent takes the grant and
   frees it before the other socket has the line. The pulse closes the
   recall.
3. Read 0 misses and sends a probe, which the agent answers with no copy.
   The slice records X.
4. Read 1 receives BYPASS, and the other socket then receives ownership.

This rule also binds the link agent. The bench's agent model must answer
a probe only with the effect of every grant that it has freed.

6.6 Initial credit order
------------------------

With ``AGENT_INITIAL_FIRST`` false the model finds no error. A
freed-grant pulse that arrives among the initial ones is counted as
initial credit, and the initial pulse that follows it closes the oldest
recall instead. The n-th pulse beyond the initial count can only arrive
after n grants have been freed, and grants are freed in order, so a
recall is never closed before its grant is freed. The rule of the
interface specification (section 4.3) is therefore not needed for
safety. A misplaced pulse only closes a recall later than it could.

7 Decisions made in the models
==============================

The points below were decided while the models were written, where the
specification leaves them open.

- The compares registered at E5 use the tables as they stood before that
  edge. The writes at that edge come from the request one slot ahead,
  which is why E6 adds the previous edge's tracker allocation, recall
  entry and probe entry.
- A tracker entry or probe entry counts as free at E6 only if it was free
  before the edge, so an entry freed by a completion or response at the
  same edge is not reused until the next one.
- A probe response with a copy frees its entry when it arrives, without a
  lookup slot. A response with no copy always becomes an install, even for
  a cancelled entry, and is skipped at E6.
- A cancelled probe entry still blocks BYPASS and probes for its region
  until its response arrives.
- The set interlock is evaluated from the stages at the edge before the
  issue, so a remote request that misses at E6 does not hold the write
  slot.
- The snoop output always has room for the probe, because there is one
  probe entry and its probe leaves before its response can arrive.
- In the message model the other socket asks for ownership only while it
  holds no line and its own write-back has landed, because the home orders
  the two for one line. Ownership brings the latest data over the coherent
  path, which is not modelled.
- A SNOOP decision ends the read. The coherent path is taken to be correct.
- rumur has no multiset type. The message network is an array indexed by
  a scalarset, so that symmetry reduction treats it as a multiset.
- rumur's liveness check proved about 150 states per second on the
  pipeline model and could not finish. Deadlock is checked instead with a
  step that stops requests for good and with stuttering detection. After
  that step, a state in which no step changes anything while work remains
  is a deadlock. A drained quiescent state may resume traffic, so it is
  not reported.
- Decision credits, grant credit pulses, probe responses and agent steps
  are separate steps between edges, not arguments of the clock rule. A
  step between edges acts as an update at the edge before, and each of
  these gives the same outcome in either order against the other updates
  of one edge. This cut the rule count per state from 864 to 118, and
  the run time from over 20 minutes to under 90 s. Completions stay on
  the clock rule, because a completion at the edge of a remote request's
  E6 must be masked out of the new match set.

8 What the models leave out
===========================

The message model leaves out the following:

- more than one region or line, a second remote request, and the order of
  several grants in the FIFO,
- local requests other than reads, which always receive SNOOP, and the
  filter and install enables,
- a full tracker, probe table or recall queue,
- credits on channels other than the grants,
- resets, the register ring, parity and pseudo-LRU.

The pipeline model leaves out the following:

- data, which the message model covers,
- more than one set. Sets do not interact, because the region of a
  request names its set, and the interlock acts within a set,
- a third region, so no install evicts a valid way and the pseudo-LRU
  choice is never used. The run with three regions did not finish in
  20 minutes (section 5),
- more than one recall entry, and so the grant FIFO order across entries,
- more than one probe entry in ``make -C model``. Two were run by hand,
- ingress queues deeper than one, and the top's stations and pin
  registers. The environment's free timing covers their delays,
- the reset walk, resets, parity, the register ring, and the enables.
