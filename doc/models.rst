Batfish-PME protocol models
===========================

The ordering rules of the page migration were model-checked before the RTL of
``mirror``, ``copier`` and ``write_queue``. Two Murphi models sit in
``model/murphi``. They are checked with Rumur, which generates a C verifier that
we compile with ``-O2 -mcx16`` and run on 4 threads. ``make model`` (or
``make -C model/murphi``) builds and runs both models and the broken-rule runs
described below, and fails on any error, time-out or unhit cover. Logs and
traces go to ``build/murphi``.

Both models hold one page of two lines, two tiers (near and far), one write
queue per tier and a copier table of two entries. A write queue is FIFO with one
AXI write ID, so a tier takes its writes in queue order. A memory may serve a
read before or after any write that it has not yet acknowledged, because AXI
does not order reads against writes. Firmware may start and end migrations in
both directions without limit, so slot reuse and back-to-back migrations are
covered.

Data is abstracted to one bit per copy of a line: a copy is *fresh* when it holds
the data of the last host write accepted for that line. Accepting a host write
turns every older copy of the line stale, in memory, in the queues and in copier
data on its way. Because a host write to line L is held until every earlier host
read of L has returned, the last write accepted before a read is also the last
one accepted when the read is served, so a read must return fresh data. A read
that a later write has overtaken (possible only when that rule is removed) must
return stale data instead.

Message model
-------------

``message.m`` has one rule per message or decision: host read and write, the
memories taking a write, returning B, serving a host or copier read, the copier
picking a line, reading its written bit and taking its read data, and firmware
start, end and end completion. A host write is accepted atomically into both
queues when the page is migrating. Host and copier reads wait, as the plan
implements it, for every write that was accepted on their tier before them,
whenever a write of their line is queued or unacknowledged there.

Copier read data travels on its own channel, and the copier raises an error if
data arrives for an entry that is not reading. The error run allows one error
response per run (a write SLVERR, which leaves the memory line poisoned until
the next good write, or a copier read SLVERR). Poisoned data returned to the
host counts as correct.

.. list-table:: Message model checks
   :header-rows: 1

   * - Check
     - Where
   * - A host read returns fresh data (or poison)
     - when the memory serves it
   * - The copier enqueues only fresh data
     - at the copier's enqueue
   * - One current copy: the tier that a read of L would be routed to now holds
       fresh data for L once its queue drains
     - every state
   * - After done and end, the destination holds fresh data for every line
     - at end completion
   * - Page done is never set while a copier write is in the destination queue
     - every state
   * - No copier entry outside a migration
     - every state
   * - A destination write error before the end is applied shows as failed
     - at end completion
   * - No deadlock
     - see below

Pipeline model
--------------

``pipeline.m`` steps the engine one clock cycle per rule, with the host pipeline
from stage 2 to stage 5, the copier's pick, allocation, written-bit read and
read issue, its enqueue register, and the corner slice in front of the far
queue. The memories and firmware act between cycles in any number and order.
Stage 2 is the cycle's input: the request it presents enters stage 3 at the end
of the cycle. The only stalls are those of the plan: stage 4 holds a write while
a host read of its line is outstanding, while either target queue is full or
while its enqueue port is taken by the copier, and the arbiter stops while a
command waits for stages 3 and 4 to drain.

.. list-table:: Cycle timing in the pipeline model
   :header-rows: 1

   * - Cycle
     - Host write W to line L
     - Copier, line L picked in cycle p
   * - c
     - stage 3: window state latched; every table entry of L marked killed,
       and the entry being allocated in c if it is for L (pick bypass);
       written[L] written at the end of c
     - p: entry allocated (killed = 0); written bitmap addressed, the word
       returned being the one before any stage 3 write in p
   * - c + 1
     - stage 4: enqueue in both queues in one cycle, or stall
     - p + 1: written = 1 frees the entry; otherwise the source read issues
       once no write of L is in the source queue, the corner slice, stage 3 or
       stage 4, and the start barrier has cleared
   * - c + 2
     - near queue holds W; far copy in the corner slice
     - read data returns at any later time and waits for the enqueue register
   * - c + 3
     - far queue holds W
     - enqueue register: drop if killed, or killed by a stage 3 match in the
       same cycle (enqueue bypass); else take the destination queue's port and
       set copied[L]

A host read samples copied[L] in stage 3 and is routed in stage 4 against the
queue contents of that cycle. The far tier's queue checks (read after
write, routing, full, start barrier, done and end counts) include the corner
slice. Host reads leave stage 4 into the wait buffer or onto AR and are checked
when served. The checks are those of the message model except the done and
error checks, which are message-level and stay there.

The offset run adds a ghost age per line and nine covers, one for each cycle
offset from -4 to +4 between the stage 3 match of a host write to L and the pick
of L. Every cover is hit (between 132,192 and 809,004 times), and the copier
enqueue check holds in all of them, so the case of DR-1 (Batfish-PME design
review) holds at every offset.

Deadlock
--------

Either model may at any time make host and firmware quiet: no new host request
or migration start, and a migration is ended only after page done. From then on
every run must reach an engine with no migration, empty queues, no read and no
table entry, where traffic resumes. The message model flags a state with no
enabled rule; the pipeline model, whose clock is always enabled, flags a state
whose every rule leads back to itself.

Results
-------

Measured with ``make -C model/murphi`` on the models of commit aacfd84, which
have not changed since, on the 15-core build machine with 4 verifier threads,
while other jobs kept its load between 5 and 10. Times are the range over two or
three runs of the same model.

.. list-table:: Model runs
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time
   * - ``message``
     - 2 host reads, no error
     - 5,897,312
     - 33 to 40 s
   * - ``message_errors``
     - 1 host read, one error response
     - 21,857,288
     - 97 to 99 s
   * - ``pipeline``
     - 2 host reads
     - 16,823,626
     - 133 to 159 s
   * - ``pipeline_offsets``
     - host writes only, offset covers
     - 6,820,372
     - 53 to 60 s

No run of the rules as planned found a counterexample. Each run must finish
within 300 s, and the whole target takes about 7 minutes with compilation.

Broken-rule runs
----------------

Each run below removes one rule (or two that cover the same case) by flipping a
constant in a copy of the model, and must stop on the stated error. They run
with ``make -C model/murphi``, and each stops within 4 s after at most 652,027
states.

.. list-table:: Rules removed
   :header-rows: 1

   * - Run
     - Rule removed
     - Reported
   * - ``message_no_kill``, ``pipeline_no_kill``
     - host write kills table entries of its line
     - copier enqueues stale data
   * - ``message_no_hold``, ``pipeline_no_hold``
     - host write held behind earlier reads of its line
     - host read returned data of a later write
   * - ``message_done_early``
     - page done waits for the destination's newest write
     - page done with a copy unacknowledged
   * - ``message_end_early``
     - end completion waits for the slot's table entries
     - copier entry outside a migration
   * - ``pipeline_slice_unchecked``
     - corner slice counted in the far tier's checks
     - host read returned stale data
   * - ``pipeline_no_pick_cover``
     - pick bypass and the copier's stage 3 and 4 check
     - copier enqueues stale data
   * - ``pipeline_no_drain_cover``
     - drain before start and the copier's stage 3 and 4 check
     - copier enqueues stale data
   * - ``message_end_waits_for_done``, ``pipeline_end_waits_for_done``
     - (added) end completion also waits for page done
     - deadlock

Some rules are covered by another one. ``make -C model/murphi redundant`` runs
the models with each of them removed, and all of these pass:

.. list-table:: Rules covered by another rule
   :header-rows: 1

   * - Removed
     - Covered by
     - States, time
   * - start barrier (message model)
     - the copier's read-after-write check on the source
     - 5,826,520, 33 s
   * - pick bypass
     - the copier's check of stages 3 and 4
     - 18,338,364, 182 s
   * - copier's check of stages 3 and 4
     - pick bypass
     - 15,445,244, 142 s
   * - enqueue bypass
     - queue order: a return enqueued in the match cycle lands ahead of the
       host write, which then overwrites it
     - 16,848,346, 147 s
   * - drain before start
     - the copier's check of stages 3 and 4
     - 18,752,546, 156 s

We keep all of them in the design. The enqueue bypass becomes necessary as soon
as the copier reads the killed bit a cycle before it takes the queue port, and
the start barrier and drain guard against a narrower read-after-write check in
the RTL.

Where the RTL differs from the models
-------------------------------------

The RTL was written after these runs and takes two freedoms that the models do not. A
mirrored host write enters the near and far queues independently, in the same cycle or in
different cycles, and stage 4 holds it until both have taken it. Each queue keeps its own
order, which is all that the checks rely on. The copier reads the written bit in the cycle
after the pick rather than in the pick cycle, so a stage-3 write in the pick cycle is already
in the word it reads, which is the easier case of the one modelled.

Found cases
-----------

Each case becomes a bench test. The first two were found while writing the
checks and changed the specification; the rest are the failing traces of the
broken-rule runs, written as the events that the bench must produce.

#. Reverse migration behind old mirrored writes. The page moves near to far and
   a host write to L is mirrored. The end completes once the far copy is
   acknowledged while the near copy is still queued. Firmware starts the far to
   near migration at once, and the copier copies L into the near queue behind
   that older host write. The result is correct because the copy carries the
   same data, so the rule to check is that the copier enqueues only current
   data, not that no copy follows a host write of its line.
#. Write error after the end is applied. The page is switched to the
   destination, and a host write accepted after the end was applied gets SLVERR
   before the end completes. The end does not wait for that write, so it is not
   part of the migration status. The line reads back poisoned.
#. Stale copy without the kill. The copier picks L in cycle p and issues its
   read in p + 1. A host write to L matches in p + 2 and enters both queues in
   p + 3. The source serves the copier read before it takes the write, and the
   return enters the destination queue behind the write.
#. Match in the pick cycle (DR-1). A host write to L matches in the cycle p in
   which the copier picks L. The written-bit word read in p is the old one, and
   the entry did not yet exist when the match looked. In p + 1 the write is in
   stage 4 and the copier issues its read, which the source serves before the
   write. The old data lands behind the write in the destination.
#. Start beside a held write (DR-3). A read of L is outstanding and a write W to
   L, seen as not migrating in stage 3, is held in stage 4 behind it. The start
   is applied without draining, the copier picks L and issues its read in the
   cycle that W enters the source queue only. The source serves the copier read
   first, and W never reaches the destination.
#. Read behind a write in the corner slice. During a near to far migration L is
   copied and its copy acknowledged. A mirrored host write to L leaves stage 4
   with its far copy in the corner slice, and a read of L follows one cycle
   behind. Without the slice in the checks it finds no write of L on the far
   tier, is routed there and is served before the write arrives.
#. Write overtaking a read. A host read of L is issued, and a host write of L
   enqueues behind it. The memory takes the write first and then serves the
   read, which returns the later data.
#. Done before the last copy is acknowledged (DR-7). Line 1 is written by the
   host and line 0 is copied. Page done is set when the copy enters the
   destination queue, before its B response.
#. End with a copier read outstanding (DR-7). Firmware ends the migration while
   a copier entry is reading. If the end does not wait for the entry, the entry
   survives into the next migration of the slot.
#. Aborted migration and page done. If end completion also waited for page
   done, a migration ended before done would never complete. This run shows
   that the deadlock check fires.

Decisions
---------

The plan left the following open, and the models fix them. They are part of the
specification. The RTL relaxes two of them, the entry into both queues in one
cycle and the written-bit read in the pick cycle, as described under Where the
RTL differs from the models.

* A host write is accepted when it enters its queues. For a migrating page it
  enters both queues in the same cycle, and stalls in stage 4 until both have
  room and a free enqueue port.
* The far copy of a write is accepted when it enters the corner slice. The far
  tier's full check, read-after-write check, read routing, start barrier and the
  done and end counts all include the slice.
* The enqueue port of a queue is shared by stage 4 and the copier, and the model
  leaves the arbitration free, so either order is covered.
* The copier addresses the written bitmap in the pick cycle and uses the bit in
  the next cycle. A same-cycle stage 3 write is not in the word (the SRAM
  returns the old word), which is the hardest timing for DR-1.
* The window state (migrating, source, destination) is read in stage 3 and
  carried with the request, and the copied bit for a read is sampled there too.
* The pipeline model waits a read only while a write of its own line is queued
  or unacknowledged, and lets the memory serve it any time later. This covers
  the planned conservative wait for every earlier write.
* A killed entry that has not yet read still issues its read and drops the data.
* After an error the copier picks no new line. Page done is reported when every
  line is copied or written, or the page has failed, the slot has no table
  entry and the destination's newest write at that moment is acknowledged.
  Firmware reads failed together with done.
* End completion waits for the destination writes accepted before the end was
  applied. Taken literally ("before completion"), a steady stream of host
  writes to the new home could hold the end off for ever.
* Firmware switches the page only if done is set and failed is clear. Errors
  mark the page failed while it migrates, and during the end only for the
  destination writes that the end waits for. A destination write error on a
  host write accepted after done therefore shows as failed at end completion,
  after the switch, and that line reads back poisoned.
* A write SLVERR leaves the memory line reading back as an error until the next
  good write.

What the models leave out
-------------------------

Both models hold one page and one slot, two lines, two copier entries and write
queues two deep (the far queue's two include the corner slice). Neither models
remap misses and replay, partial writes, resets, the AXI4-Lite path, more than
one migration slot or more than one error per run.

The message model has no cycle timing, treats the pipeline as atomic from
request to enqueue, and serves reads in any order. Its error run allows one
outstanding host read to stay within the time limit.

The pipeline model has no errors and no failed state, so the done and error
checks live only in the message model. Stages 0 to 2 are reduced to the request
input, the queue's stages 5 to 7 to a queue that the memory drains at any time,
and a memory returns B in the same step in which it takes a write (reads can
still be served before or after it). The offset run issues host writes only.
