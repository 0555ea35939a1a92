Run 20: release 1.2's change kept as an ECO on the frozen design
================================================================

Up to release 1.2 the project's RTL held the change itself: u_regs had LOSS
and read ID 0xAB5D0101, release 1.1's u_regs stood beside it in a folder of
its own for the layout's synthesis, and signoff/abha_sdm.toml signed off the
change. The frozen design therefore had no sign-off configuration of its own,
and the change none with its own targets, which the specification's rule for
an ECO requires.

What changed
------------

- rtl/, design.json, model/, tests/cases/, tb/ (the netlist benches too),
  flow/, constraints/ and signoff/abha_sdm.toml are release 1.1's again.
- eco/loss/ holds the change as seven patches for ``patch -p1`` (u_regs,
  design.json, the model, the chip bench, the unit bench of u_regs, the netlist
  benches and the spoiled clock case) and loss.mk, its make targets.
  ``make loss-copy`` copies the frozen files to build/loss, applies the
  patches and points the copy's design.json and rtl/files.f at the copy
  (scripts/relocate.py). The patch stage's scripts are the ones of release 1.2,
  new files in flow/, and read the rebuilt base as before.
- signoff/abha_sdm_loss.toml includes the same locked limits file and signs off
  the copy against the patched layout. It keeps the frozen table and adds goals
  of at most 0 for cells_added, cells_removed, cells_resized and cells_moved,
  and the unit bench of u_regs as an extra bench. The sign-off command runs an
  extra bench in its coverage and mutant checks, not in its bench check.
- ``make signoff`` runs the sign-off command on both configurations and the
  own checks on both layouts (``make LAYOUT=base layout-checks`` and
  ``LAYOUT=loss``). Each layout's netlist simulations take their testbenches
  from their own release, so each expects its own ID.
- The hand-off of release 1.2 is ``make handoff-loss``. Release 1.1's hand-off
  script writes the spare list without uses, and ``flow/patch_spares.tcl``
  then marks the spares that drive logic, which ``scripts/spare_list.py``
  holds to the patch's own list.
- The patch picture now draws the changed wires over the die outline and the
  SRAMs, with a scale bar. The earlier script left out 6 of the 77 changed
  nets, whose names hold escaped brackets that the layout reader drops.

Both layouts come out as before
-------------------------------

Resynthesis of the restored RTL gave the same netlist as release 1.1's, so the
flow stages were not rerun and ``make base`` left the DEF at release 1.1's
hash. ``make patch`` then reran the patch stage, because release 1.1's spare
list script (no use column) replaced release 1.2's among its inputs, and gave
release 1.2's DEF again::

   82eb34433c611f254a93808f08c23b231e07323f54d83d7b06b38273cc37d816  build/flow/7_eco.def
   c36fdb07bc4ae350993da6573bcf525a0ac5f66f3bbdb2a10b721939b8d83451  build/patch/abha_sdm.def

Every RTL file of the copy is byte for byte the file of release 1.2 (commit
2a48fe4), and so are its benches, model and cases. The equivalence check
compares the patched netlist with the reference synthesis of the copy, 29,517
cells by the sign-off command's count, as at release 1.2.

Sign-off in the working folder
------------------------------

Both configurations were run in the working folder with ``--record``, one after
the other (release 1.1's with 4 jobs in 56 minutes, release 1.2's with 8 jobs
in 32 minutes), and renewed their rows of runs/signoff.csv. The rows of
abha_sdm had held release 1.2's figures, and now hold release 1.1's, under the
configuration of the frozen design::

   SIGNOFF PASS abha_sdm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 243 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS abha_sdm_loss: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - abha_sdm (release 1.1)
     - abha_sdm_loss (release 1.2)
   * - Setup, fast mode at ss
     - +1.485 ns, u_ingest.negative2 to u_ingest.g_stage3[1].word[12]
     - +1.092 ns, u_regs.word_address[9] to u_regs.response_data[2]
   * - Setup, slow and shift modes at ss
     - +2.179 and +3.765 ns
     - +2.179 and +3.765 ns
   * - Hold, every mode at ff
     - +0.091 ns
     - +0.091 ns
   * - synth_cells
     - 29,588
     - 29,517
   * - Coverage, lines and branches
     - 99.717% and 99.62%
     - 99.719% and 99.623%, with the unit bench
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Frozen check
     - not applicable
     - 0 cells added, removed, resized or moved, 77 nets rerouted
   * - Power, IR drop, worst slew
     - 174.7 mW, 0.065%, 0.620 ns
     - 174.7 mW, 0.065%, 0.620 ns

Each figure equals the one of its layout's earlier run (run 18 for release
1.1, run 19 for release 1.2). The survivor in both draws is mutant 18, the
scan_mode pin of the first scan_out gate (doc/verification.rst, Mutants).

``make LAYOUT=base layout-checks`` and ``make LAYOUT=loss layout-checks``
passed: on release 1.2's layout clk_core insertion is 3.408 ns fast and 3.386
ns slow with 0.456 ns of skew, the spare check finds the 38 taken spares, and
the scan shift, reset and clock switch simulations pass, with the reset
simulation reading ab5d0101 from ID. ``make mutants-loss`` on the copy caught
119 of 119 in 128 s with 4 jobs. CI on a clean clone of f71d13b passed its 15
steps in 611 s, beside the sign-off run.

Clean run of the release commit
-------------------------------

A fresh clone of commit a457c53, with an empty build folder and HOME, ran
``make signoff`` with 8 jobs in 68 minutes. It rebuilt release 1.1's layout
from synthesis to the same DEF (82eb34433c61...), patched it to the same DEF
(c36fdb07bc4a...), synthesized the copy and ran both configurations and both
layouts' own checks::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS abha_sdm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 288 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS abha_sdm_loss: 30 passed; not applicable: lock, rebuilt, levels, faults
   layout-checks: base layout, exit 0
   layout-checks: loss layout, exit 0
   signoff: exit 0

The lock check has nothing to compare in a clone without the lock folder
beside it, so it reads not applicable there. ``make reset-report`` passed on
both layouts (release 1.2: recovery +7.622 ns at ss and removal +0.458 ns at
ff in fast mode, latest arrival 6.464 ns; release 1.1: +7.634 ns and 6.454
ns). ``signoff run signoff/abha_sdm.toml --release`` gave SIGNOFF PASS (29
passed), and ``make -j4 THREADS=4 handoff-loss``, beside it, built and
checked every view of the patched layout. Its largest listed difference
between the timing models and flat timing is 14.7 ps, against the 18 ps bound,
and its spare list marks 38 spares in use, as the patch took them. Then ``signoff run
signoff/abha_sdm_loss.toml --release`` gave SIGNOFF PASS (30 passed), with the
frozen check and the goals passing.

Not done in this run: ``make handoff`` of release 1.1's layout, whose views
are those of release 1.1, and ``make LAYOUT=loss patch-report``, whose figures
stand from run 19 because the layout is the same.
