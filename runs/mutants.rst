Surviving mutants
=================

The sign-off's ``mutants`` check draws the same mutants at every run.  Its
runs of ``kvc_head`` (R4 and R8) passed with five survivors, and the top's
(R7, R8) with one.  Three of the partition's are now caught by better tests.
The other three cannot be seen at any port, for the reasons below.  The RTL
was not changed for any of them.

Caught by new tests
-------------------

=========  ==========================================  ==========================================
Survivor   Mutant                                      Test that now fails on it
=========  ==========================================  ==========================================
3          ``score_bin.sv:18``, lane 3, bin index 20   ``test=histogram``
           never set (scores 1,024 to 1,535)
20         ``score_bin.sv:18``, lane 0, one low-half   ``test=histogram``
           bin index never set
103        ``score_histogram.sv:111``, the bin         ``test=reset`` (scan session before reset)
           counters' clock gate not opened in reset
=========  ==========================================  ==========================================

A candidate whose bin is lost from the histogram changes the selection only
where the threshold lies at or below that bin, and the earlier cases
accumulate many beats, so their thresholds sat high.  ``test=histogram`` puts
one candidate into every bin index on every decode lane of head 0, with 24
zero scores and a budget whose threshold falls in bin 0, so that any lost
candidate makes the head keep one token too many.  Heads 1 to 3 cut through
bins 30, 20 (the whole bin taken) and 6 with other orders.  Run alone, it
catches all 184 single-bin losses (eight lanes, 23 octaves).

The bin counters hold counts only between the first add of a pass and the
end of its search, and in that time their clock gate is open anyway, so a
reset from any state that the functional ports reach finds them empty.  A scan
session opens every clock gate, and the counters then keep adding the last row
read.  The reset case now holds ``scan_en`` high for 16 cycles after a pass
has read scores, then resets and runs a compaction, which the mutant's stale
counts break.  During the session the testbench ignores the outputs, since
the interface defines nothing there, until the reset takes hold.

Equivalent at the ports
-----------------------

Survivor 22 (``staging_buffer.sv:49``, bit 1 of the slot's word count
inverted): the count of a cleared slot then runs 0, 3, 2, 1, 4 where it ran
0, 1, 2, 3, 4.  Only bit 2 of the count is read (by the fill check and the
read), and it agrees at every step, since a slot at 4 takes no more fills and
an issue clears it.

Survivor 96 (``score_compactor.sv:136``, ``class_valid`` held high in the
enable of survivor-map group 145): ``map_index`` advances only with
``class_valid``, which is high for 256 consecutive cycles of a pack pass, so
``map_index`` equals 145 only in the cycle where ``class_valid`` is high.  The
group then loads what it loads anyway.

Survivor 16 of the top (``clock_gate.sv:19``, the clock pin of one
survivor-map clock gate in ``u_head2`` inverted): the gated registers then
load on the falling edge, half a cycle early, and the map is read only after
the pass ends, so zero-delay simulation shows no difference.

Run T1 (commit 2f4cb56) checked the new tests with the sign-off's bench,
coverage, mutants and gate-level simulation at both levels: bench 15 of 15,
gate-level simulation 24 of 24 at each level, and the mutants check lists
only survivors 22 and 96 in ``kvc_head`` and 16 at the top.  The bench's run
time grew from about 20 s to 22 s with the new case.

Release 1.4
-----------

The late change's RTL moves the draw: the patch adds and edits expressions,
and the draw follows each expression's text.  In ``kvc_head`` at 1.15 GHz
(run R43) the check caught 28 of 30 over all modules (93.3%, at least 85%)
and 18 of 20 in control logic (90%, at least 70%), with four survivors; a run
of the same check on the same RTL from another build folder drew the same
mutants and the same survivors.  Survivor 23 is survivor 22 above, renumbered,
and survivor 96 is unchanged.  The two new ones cannot be seen at any port
either:

- Survivor 18 (``staging_buffer.sv:149``, bit 1 of ``word_credits`` held at 1
  in ``word_credits >= 4'd4``): the comparison with 4 reads only bits 2 and 3
  of a four-bit count, so forcing bit 1 gives a value below 4 exactly when
  the count is below 4.
- Survivor 94 (``staging_buffer.sv:47``, the clear of slot 60's word count
  losing its priority over a fill of the same slot in the same cycle): a
  fill is taken only for a slot inside the window
  (``rw_slot - base_slot < occupancy``), and a slot is issued only at
  ``base_slot + occupancy`` while the window is not full (``kv_mover``
  issues only with ``!window_full``), so an issue and a fill never name the
  same slot in one cycle, and the clear always wins alone.

The top's draw keeps survivor 16; its figures are those of run R43 below.
