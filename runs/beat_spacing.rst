LLR beat spacing of the grades
==============================

Up to release 1.9 the documents gave the grades' LLR beats as 54 in at
most 59 cycles, with a one-cycle gap at most every 11 beats. A decoder
behind the port was already asked to take 54 beats within 60 cycles,
and ``make beat-spacing`` holds the RTL to 60. The 59 counted the steady
write pattern alone, one LL write every four cycles on consecutive
banks, which holds back a read every third write.

Cause
-----

Where the writer passes from one CCE to the next, the bank steps back
instead of forward (RE 53 in bank 1, then RE 0 in bank 0). The next
write then meets the read one write early, three beats after the last
gap. In a CCE whose reads start at the right phase this gives six gaps,
for example before beats 5, 8, 19, 30, 41 and 52, and 60 cycles. A
write that comes more than four cycles after the previous one, where
the writer resumes after a pause, starts the pattern at a new phase too
and can bring the next gap early.

Derivation
----------

We derived the worst case from the RTL of the REG buffer's scheduler and
the LL store, and wrote it into the microarchitecture notes (LLR beat
spacing). The scheduler restarts the write pattern only at a bundle's
first RE, at the first RE after a marker slot, and at a bundle's last two
data REs when they wait for the input. ``scripts/beat_bound.py``
enumerates these patterns at every phase and bank (73 s on this machine):

::

  LL writes                                                      longest CCE, cycles
  one every four cycles on consecutive banks                     59
  one restart (bundle start, next CCE, after a marker)           60
  two late bundle-end REs, next write 4 or more cycles later     61
  ...
  two late bundle-end REs, next write 10 or more cycles later    61
  two late bundle-end REs, next write 11 or more cycles later    60
  two late bundle-end REs, next write 12 or more cycles later    60

After a bundle's late last REs the next write needs the next bundle's
status, so it comes more than 20 cycles later, and the worst case is 60
cycles. The decoder limit of 60 cycles stands, and the figure in the
documents is now 60 with gaps of one cycle.

==========================================  ==========================  ==========================
figure                                      before                      now
==========================================  ==========================  ==========================
grades, cycles for a CCE's 54 beats         59                          60
grades, gap spacing                         at most every 11 beats      one cycle each, two can be
                                                                        three beats apart
wide-memory derivative                      72                          72 (unchanged)
decoder limit, grades                       60                          60 (unchanged)
==========================================  ==========================  ==========================

What was run and what was not
-----------------------------

* The premises of the derivation were read from the RTL. We also watched
  them in a probe that is not kept in the repository: a monitor bound
  into the REG buffer and the output stage, in the top-level testbench's
  function, stall, errors, workload, sweep_core and reset_alone runs, and
  in copies of 14 cases with the input paused at random, paused before
  the last two REs of every REG, or offered one RE in 2 to 10 cycles,
  each with three seeds and with ``llr_ready`` high or stalled. No RE
  other than those above waited. After a bundle's late last REs the
  next write came at least 93 cycles later. In the copies of the cases
  the longest CCE with ``llr_ready`` high throughout was 59 cycles,
  since none of them released a full output queue into a running
  writer.
* No RTL, constraint or layout changed, and no layout or sign-off run was
  made. ``make beat-spacing`` still holds the grade to 60 cycles and the
  wide-memory derivative to 72.
* CI (ci-26) ran ``.ci/run`` in a clean clone of 04b6283 with an empty
  ``HOME``. It passed 20 of 20 steps in 2,907 s, with a peak of 22.8 GB,
  and its four DEFs equal release 1.9's, as they must with no RTL or flow
  change.
* ``scripts/beat_bound.py`` is not run in CI. It takes the scheduler's
  restart points as given, so a change in the scheduler needs the
  derivation to be read again.
