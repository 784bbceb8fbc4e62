Interlock proof
===============

The interlock between the weight pipeline and compaction was checked by model
checking on the whole RTL (``make formal``), following the method of
"Symbolic Model Checking without BDDs".  The SRAM macros are cut to free
outputs, the reset sweep and pass counters are left free, and the clock gates
become clock enables, so the model has every behaviour of the design and a
proof on it holds for the RTL.  Every port is free except for the
valid/ready rules and a reset of 4 cycles.

Properties, for every head: every beat accepted before a pausing command's
first valid cycle is in the score store before the head starts the
compaction or score read; no beat is in flight at a compaction start; and a
beat accepted in the command's own cycle is written only after the pause.

Failure
-------

The first run failed at step 25 of the bounded check and at step 28 of the
unbounded one (commit 87b0cc5)::

   cycle 17  COMPACT first valid, a beat accepted and held in the input register
   cycle 18  COMPACT taken, refused, response loaded at cycle 20
   cycle 20  READ_SCORE valid, wt_ready stays low
   cycle 21  READ_SCORE taken, pipeline counted empty
   cycle 25  read_start reaches head 3 with the cycle-17 beat still held

Cause and fix
-------------

The input register moved a beat on only while ``wt_ready`` was high.  When a
second pausing command was already valid as the first pause ended, the port
stayed closed, and the beat held from the first command's cycle was left out
of the second.  The held beat now moves on in the cycle in which the pause
ends.  ``test=interlock`` now queues a score read behind a refused compaction
with a held beat, and two score reads back to back; it fails on the weight
fan-out before the fix and passes after it.

=============================  ==================  ===================
Task                           Before the fix      After the fix
=============================  ==================  ===================
bounded, abc bmc3, depth 60    FAIL at step 25     PASS
unbounded, abc pdr             FAIL at step 28     PASS (62 s)
covers, smtbmc z3              4 of 4 reached      4 of 4 reached
deliberate fault               FAIL, as required   FAIL, as required
=============================  ==================  ===================

Not covered
-----------

smtbmc with z3 did not reach 40 cycles in reasonable time, so z3 checks the
properties to depth 30 with pausing commands spaced apart (``make
formal-spaced``), replays the PDR counterexamples, and reaches the covers,
while abc carries the bounded check to depth 60.  The K/V move, the merger and
the read side are cut from the model, so the proof says nothing about them.
