CI run time
===========

The CI entry point was run on a clean clone of main (commit a68849d), with an
empty home folder and the lock beside it, as CI runs it. It passed every step
in 294 s, well inside the 20-minute aim, so CI keeps timing-driven global
placement with repair.

::

   PASS model 1s
   PASS cases 2s
   PASS synth 6s
   PASS place 15s
   PASS floorplan 2s
   PASS floorplan_bad 1s
   PASS early 103s
   PASS equiv 31s
   PASS function 290s
   ci: 294s in all
   9 passed, 0 failed

The function step (lock, design, bench, coverage and mutants) runs beside the
layout steps and sets the total. Of its 290 s, mutants took about 220 s on four
cores. The equivalence proof of the placed netlist took 31 s on eight threads.
The machine was shared with layout runs while this ran, so the times are upper
figures.

Release 1.2.1
-------------

With release 1.2's change in eco/loss, CI also builds the copy and checks it.
On a clean clone of commit fdee0c2, with an empty home folder and nothing else
running on the machine, it passed its 15 steps in 632 s::

   PASS function 314s
   PASS loss_copy 0s
   PASS loss_model 1s
   PASS loss_function 31s
   PASS mutants_loss 284s
   PASS early 93s
   PASS equiv 184s
   ci: 632s in all
   15 passed, 0 failed

The function group (the frozen design's function checks, then the copy's
model test, design and bench checks and the 119 targeted mutants) sets the
total. The layout group (synthesis, placement, its checks, the early run and
the equivalence proof) ends about 5 minutes earlier.

Run 21
------

Without the copy, CI runs the function checks with the SRAM gate unit bench as
an extra bench, the unit bench and its spoiled case in the simulator, and the
flow through placement. On a clean clone of commit 093e818, with an empty home
folder and a whole sign-off run of the same layout going on beside it, it
passed its 13 steps in 466 s::

   PASS function 369s
   PASS sram_bench 0s
   PASS sram_bench_bad 0s
   PASS early 96s
   PASS equiv 337s
   ci: 466s in all
   13 passed, 0 failed

The unit bench's runs take under a second each. The equivalence proof took
337 s against 184 s for release 1.2.1, with the sign-off run taking four of
the cores.

Release 1.3
-----------

On a clean clone of commit 1fb5024, with an empty home folder and a hand-off
build of the release clone going on beside it, CI passed its 13 steps in
428 s::

   PASS place 19s
   PASS early 104s
   PASS function 330s
   PASS equiv 295s
   ci: 428s in all
   13 passed, 0 failed

Counting the steps by their results
-----------------------------------

The count at the end of the CI script read whatever result files it found. A
CI run whose clone was removed and cloned again while its steps still ran
wrote no result file, since its ``build/ci`` link was gone, and still ended::

   cat: 'build/ci/*.result': No such file or directory
   ci: 324s in all
   0 passed, 0 failed

with exit status 0. Commit e703b0e counts each of the thirteen steps by its
own result: a step without a result fails, and so does a result of a step
that the list leaves out. A copy of the script with a stand-in ``make`` gave
13 passed with exit 0 when every step passed, 12 passed and 1 failed with exit
1 when one step failed, 0 passed and 13 failed with exit 1 when a step removed
``build/ci``, and exit 1 with ``FAIL floorplan_bad: a step that the count leaves
out`` when a step was dropped from the list.

On a clean clone of commit e703b0e, with an empty home folder and nothing else
running on the machine, CI passed its 13 steps in 348 s::

   PASS early 88s
   PASS function 322s
   PASS sram_bench 1s
   PASS sram_bench_bad 0s
   PASS equiv 235s
   ci: 348s in all
   13 passed, 0 failed

The butterfly timing bench
--------------------------

Commit e3fa713 adds the butterfly timing bench and its spoiled copies to CI,
which then counts 15 steps. On a clean clone of commit 9c8e706, with an empty
home folder, beside the release 1.4 rebuild's sign-off run on the same
machine, CI passed its 15 steps in 439 s::

   PASS early 109s
   PASS equiv 93s
   PASS function 429s
   PASS fft_timing 3s
   PASS fft_timing_bad 4s
   ci: 439s in all
   15 passed, 0 failed

The Gray crossing assertions
----------------------------

Commit 571206e adds ``make gray-check`` and ``make gray-check-bad`` to CI,
which then counts 17 steps. On a clean clone of commit d1c7e9b, with an empty
home folder, beside the whole sign-off run of run 37 on the same machine, CI
passed its 17 steps in 830 s::

   PASS early 102s
   PASS function 364s
   PASS gray_check 4s
   PASS gray_check_bad 10s
   PASS equiv 698s
   ci: 830s in all
   17 passed, 0 failed

The equivalence proof set the total, 698 s against 93 s beside the release
1.4 rebuild, with the sign-off run's own equivalence and extraction steps on
the same cores.
