Protocol models
===============

The shared-memory protocol and the cluster's memory stage are checked in
Murphi with Rumur before their RTL is written. Each model is small enough
for the verifier to visit every reachable state. A model holds the rules of
the design and, beside them, ghost fields that record what the
specification allows. Every check is made against those ghost fields.

Running
-------

``make model`` (from ``mk/model.mk``) generates each verifier with Rumur,
compiles it with ``gcc -O2 -mcx16`` and runs it on 4 threads with a time-out
of 300 s. The target fails if a verifier reports an error, is cut off or
prints no "No error found" line. ``make model-mutants`` switches on, one at
a time, the broken rules listed under Broken rules and fails unless every
one of them is caught. Both run outside CI.

.. list-table:: Results of ``make model`` (Rumur 2025.02.02, 4 threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``smem_messages``
     - 5,506,559
     - 24,539,586
     - 28 s
     - no error
   * - ``cluster_e2``
     - 4,728,503
     - 13,953,086
     - 70 s
     - no error

Run times were taken on a shared machine and vary with its load.

Both models were cut down to fit the time-out. A first shared-memory model
with two requests from each cluster and a liveness property ("every
request is answered") was stopped after 30 minutes at 16 GB. A second one,
with one request from cluster 1, explored its 5.5 million states in under
a minute but spent minutes more on the liveness property, which was then
replaced by the deadlock check, because every rule of that model but the
last moves it forward. The first cluster model, also with a liveness
property, was stopped after 2 minutes with its queue still growing. It now
uses the stuttering check instead.

Shared-memory messages
----------------------

``model/murphi/smem_messages.m`` holds the block movers of clusters 0 and
1, the AXI4 port with an AXI4 master, the crossbar and two shared banks of
one word each. Rules fire one at a time in any order, so the model covers
every interleaving of the messages.

.. list-table:: Size
   :header-rows: 1

   * - Part
     - Size
   * - block movers
     - cluster 0 sends 2 requests, cluster 1 sends 1, each a read or a write
       to either bank
   * - AXI4 master
     - one single-beat write (all strobes, or a partial strobe) and one
       single-beat read, to either bank, in any order
   * - AXI4 master mode
     - free (W whenever) or copy (W data is the data of its own read, sent
       after R)
   * - crossbar input
     - 2 entries a master, returned by ready one at a time
   * - block mover response buffer
     - 2 entries

A message that its receiver does not expect in its present state stops the
verifier with an error: a request at a full crossbar input, a response at a
full buffer, a response with nothing outstanding, out of order or of the
wrong kind, and merge data or a write acknowledgement at an AXI4 write path
that waits for neither.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - How it is checked
   * - data
     - a bank performs a read only after every write to that word that was
       acknowledged before the read was issued (B for the AXI4 port, the
       response for a cluster), and the value read goes unchanged to its
       master
   * - order
     - a bank performs the requests of each master in request order, and
       each block mover takes its responses in request order
   * - atomicity
     - no other write reaches the word between the read and the write of a
       partial-strobe write
   * - one response each
     - every response matches one outstanding request, and the end state
       has every request answered
   * - flow control
     - crossbar entries plus credits held or returning equal the depth
   * - deadlock
     - a state with no enabled rule, other than the state in which every
       request is answered, is an error

Decisions
~~~~~~~~~

* Only the oldest request of each master takes part in arbitration, so
  responses come back in request order without a reorder buffer.
* A bank grants a request only when its response has a free entry at the
  master (the block mover's response buffer, the R buffer or the write
  path). A granted request can then never block a bank.
* Ready returns one credit for each crossbar entry freed, one rule after
  the entry is freed. The depth is 2, because a registered ready needs two
  entries to take a transfer in every cycle. The model checks overflow,
  not throughput.
* The AXI4 port has one crossbar request, shared by its read and write
  paths. A write enters it only when both AW and W are present. A
  partial-strobe write enters as a read, is merged in the port and enters
  again as a write.
* The bank lock, set at the merge read's grant and cleared at the merged
  write's grant, blocks the other masters only. A read of the AXI4 port's
  own read path may pass it, because the order between the two AXI4
  channels is free.
* A cluster's write is acknowledged at its bank grant. A read that any
  master issues after that acknowledgement sees the write. The pending
  flag at the top relies on this.
* Round robin is not modelled. Any granting order is allowed, which covers
  round robin for safety and deadlock.

Not covered
~~~~~~~~~~~

Clusters 2 and 3, six of the eight banks, more than one word in a bank,
bursts longer than one beat, DECERR, the round-robin pointer and its
fairness, and reset. Data is two halves of a word (the strobed bytes and
the others) with four values.

Cluster memory stage
--------------------

``model/murphi/cluster_e2.m`` follows the cluster cycle by cycle. One rule
is one clock cycle, in which an operation may arrive at the queue head and
the shared memory may answer the block mover. Stages Q, I, R, E1, E2, E3
and W are registers. Two lanes, two banks of two words and the block mover
are modelled.

.. list-table:: Size
   :header-rows: 1

   * - Part
     - Size
   * - program
     - 3 operations, each a load, store, move out (local to shared) or
       move in
   * - lane addresses
     - words 0 to 3 for each lane (bank = bit 0, row = bit 1)
   * - moves
     - row 0 or 1, 1 or 2 beats, shared words from 0
   * - shared memory
     - answers a request in any later cycle

.. list-table:: Rules in the model
   :header-rows: 1

   * - Stage or unit
     - Rule
   * - E2 grant
     - every bank grants the lowest lane with a remaining request to it,
       and the granted lanes leave the remaining-request mask
   * - E2 stall
     - while lanes remain after the grant, or a move is in E2 and the mover
       is busy, I to E2 hold and E3 gets a bubble
   * - E1 range hold
     - a load or store in E1 with any lane address in the range of the
       running move or of a move in E2 holds Q to E1, and E2 gets a bubble
   * - return register
     - written in the cycle after its own lane's grant from that bank's
       macro output, whatever the stall
   * - macro output
     - valid only in the cycle after an access (the old word on a write),
       unknown after an idle cycle
   * - block mover
     - starts when the move is in E2 and the mover is free. Each beat uses
       one word in every bank in one cycle. The lanes have priority and the
       mover takes the cycle after four waiting cycles, when no lane is
       granted. A move out is complete when every write is acknowledged, a
       move in when every beat is written locally
   * - W
     - a load writes back its return registers

Operations are applied to a reference memory in program order when they
reach the queue head.

.. list-table:: Checks
   :header-rows: 1

   * - Property
     - How it is checked
   * - data
     - at W every lane of a load returns the reference value of its word,
       which is the value of the last older store or move to it. This
       covers a return value lost during a stall
   * - order
     - operations reach W in program order
   * - moves
     - once all operations have retired, local and shared memory equal the
       reference
   * - mover wait
     - the mover never waits more than four cycles
   * - deadlock
     - a state whose every successor is the state itself is an error, and the
       end state flips a flag so that it is not taken for one

Decisions
~~~~~~~~~

* The range compare in E1 covers a move in E2 as well as the running move.
  The move is registered in the mover only at the end of its E2 cycle, so
  a compare against the mover alone lets a store right behind the move
  through (see Broken rules).
* The range hold is a stall of its own. It holds Q to E1 and sends a bubble
  into E2. The older operation in E2 goes on.
* A second move waits in E2 under the E2 stall until the first completes.
* A beat of the mover uses every local bank in one cycle. A lane request in
  E2 on any bank makes the mover wait, and in the cycle the mover takes no
  lane is granted.

Not covered
~~~~~~~~~~~

Register reads, the R stage's waits and the bypass (store data is a fixed
value for each operation and lane), lane enables and the array end (every
lane is active), the queue beyond its head, ALU, MAC and control
operations (they would only add bubbles), shared word bases other than
0, other masters on the shared memory (covered by the first model) and
reset.

Broken rules
------------

Each model carries constants named ``BROKEN_...``, all false. Setting one
to true (a one-line change, which ``make model-mutants`` makes on a copy)
puts back a rule that the design must not have. Every one was caught.

.. list-table::
   :header-rows: 1

   * - Model
     - Constant
     - Broken rule
     - Result
   * - ``smem_messages``
     - ``BROKEN_NO_LOCK``
     - no bank lock during a partial-strobe write
     - "another master wrote the word inside a partial-strobe write"
   * - ``smem_messages``
     - ``BROKEN_ARRIVAL_ORDER``
     - the AXI4 port serves AW and AR in arrival order
     - deadlock
   * - ``smem_messages``
     - ``BROKEN_TWO_IN_ARBITRATION``
     - a master's second request arbitrates beside its first
     - "bank performs a request ahead of an older one of its master"
   * - ``cluster_e2``
     - ``BROKEN_RETURN_UNDER_STALL``
     - the return register is written when the load is in E3, that is under
       the stall gate
     - "load returns a value other than the last older write to its word"
   * - ``cluster_e2``
     - ``BROKEN_COMPARE_MOVER_ONLY``
     - the E1 range compare sees the running move only
     - reference mismatch at the end

Findings
--------

Neither model finds an error with the rules as committed, and
``make model-mutants`` caught each of the five broken rules with the
message listed above. The cluster model found one gap in the
written rules. A store issued right behind a move out of the same row
passes the range compare if the compare looks only at the running move,
because the move is taken into the mover at the end of its E2 cycle, the
same cycle in which the store is compared in E1. The store then reaches
E2 and writes the bank before the mover reads it, and the shared memory
receives the new data. The compare must include a move in E2.

Testbench cases
---------------

Each counterexample is given below as a stimulus for the testbench, in the
design's own sizes. The model's two banks stand for the four local banks
(bank = address bits 1:0) and the eight shared banks.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Expected
   * - partial-strobe write against a move
     - AXI4 write of one beat to shared word 1 with ``axi_wstrb`` 0x000F, and
       while its merge read is outstanding, cluster 0 runs a move out (func
       0) whose beat writes shared word 1
     - word 1 holds either the cluster's word or the cluster's word with
       bytes 0 to 3 from the AXI4 write, never bytes 4 to 15 of the word as
       it was before the move
   * - AW before AR, W from R
     - AXI4 master sends AW to shared word 0, then AR from shared word 0,
       and holds W until RLAST, sending the read data as write data
     - R, then B, within the bench's time-out
   * - move in across banks under contention
     - cluster 0 moves in (func 1) two beats from shared words 0 and 1
       while AXI4 reads keep the bank of word 0 busy
     - the cluster's responses come back in request order and local words
       0 to 7 hold shared words 0 and 1
   * - load after a conflict
     - back to back: load with lanes on different banks, a second such
       load, then a strided load with stride 4 (every lane on bank 0),
       each word holding a distinct value
     - every lane of the third load returns its own word
   * - store right behind a move out
     - back to back: load, move out of row 0 (scalar 0, literal 0), store
       to local words 0 to 3 with new data
     - shared word 0 holds the old local words 0 to 3, and local words 0
       to 3 hold the new data afterwards

Differences from the specification
----------------------------------

The Interface specification now states that the range compare in E1
covers a move in E2, that a second move waits in E2, that a mover beat
takes every local bank in one cycle, that a cluster's write is acknowledged
once it is written in its bank, and that a bank grants a request only when
its response has room at the master. One difference stays. The
specification and the RTL register the range compare's result into E2 and
hold the operation there under the E2 stall, while the model holds it in E1
with a bubble into E2. Both keep the order of memory operations, but the
model does not check the E2 form of the hold.
