Release 1.2: LOSS in metal
==========================

Release 1.2 adds the LOSS register to u_regs and reads 0xAB5D0101 from ID. It
is made on release 1.1's routed layout with spare cells and wiring alone, so
the project's RTL, testbenches and flow stay those of release 1.1 and ``make
base`` still rebuilds release 1.1's layout. The change lives here and in the
patch stage's scripts in ``flow/``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - regs.patch
     - u_regs with LOSS, its decode, its write rule and the new ID
   * - design.patch
     - The loss run added to the chip bench's ring_reset entry
   * - model.patch
     - LOSS in the reference model and its self-test
   * - bench.patch
     - The loss run of the chip bench, and the LOSS address and ID in the bench package
   * - regs_bench.patch
     - The unit bench of u_regs, ``sdm_regs_tb``, with its loss_edge run
   * - netlist_bench.patch
     - Release 1.2's ID in the reset and clock switch simulations
   * - cases.patch
     - The spoiled clock tree case, reading the layout that it is given
   * - loss.mk
     - The make targets of the change, included by the Makefile

``make loss-copy`` copies ``rtl``, ``tb``, ``model``, ``tests/cases`` and
``design.json`` to ``build/loss``, applies every patch here with ``patch
-p1``, and points the copy's design description and RTL file list at the copy.
``make reference`` synthesizes the copy. ``make patch`` rebuilds release 1.1's
layout, stops unless its DEF has release 1.1's SHA-256, and runs the patch
stage on it (``flow/patch.tcl``, ``flow/patch_route.tcl`` and
``flow/patch_final.tcl``). ``signoff/abha_sdm_loss.toml`` signs off the copy
against the patched layout, with the same limits as release 1.1 and a frozen
check against release 1.1's DEF.

To change the release, edit the copy in ``build/loss`` and write the patch
again against the frozen file. Each patch names its files from the project's
root under ``a/`` and ``b/``, as ``git diff`` writes them.
