Run 19: the LOSS register in metal on release 1.1's layout
=========================================================

Run 19 is release 1.1's layout, run 18, changed in metal alone to add the
register LOSS and read ID as 0xAB5D0101. ``make patch`` rebuilds run 18
through the flow, checks that its DEF hashes to release 1.1's
(82eb34433c611f25...), and wires the change from the spare cells
(doc/floorplan.rst, section Metal-only change). The reference of the
equivalence check is ``make reference``, a fresh synthesis of the RTL as it
stands, 29,517 cells by the sign-off command's count.

First patch
-----------

The first patch (commit 24ba2d9) took 26 spares in five groups, the nearest to
the nets that each cluster joins, and changed 60 nets. The router routed them
with every other wire held and left no violation, and the sign-off command's
equivalence, frozen, routing, antenna, LVS and DRC checks passed on it. Its
timing and electrical checks failed::

    FAIL  electrical   13 of 28 items passed, 236 s
            fail slew/fast/ss_100C_1v60: 66 pins over; worst spare_93_a22o_1_8/B1 3.028 ns (at most 0.75), rebuffer615/A 3.025 ns (at most 0.75)
            fail capacitance/fast/ss_100C_1v60: 6 pins over; worst u_host.sweep_dropped$_DFF_PP0_/Q 236.8 fF (at most 115.4), u_ingest.sweep_aborted$_DFF_PP0_/Q 172.6 fF (at most 115.4)
    FAIL  slack        77 of 78 items passed, 239 s
            fail setup/fast/ss_100C_1v60: -1.1118 ns (at least 0), u_host.sweep_dropped$_DFF_PP0_/Q to u_regs.host_sweeps_dropped[31]$_DFFE_PP0P_/D; 11 of 15624 endpoints miss, by 4.904 ns in all
    PASS  frozen       7 of 7 items passed, 242 s
    PASS  lvs          11 of 11 items passed, 955 s
    PASS  drc          3 of 3 items passed, 1501 s

The groups lie about 200 um apart, and the decode of LOSS, the counters'
strobes and the response register span 800 um of the middle band. The first
patch let weak cells drive the new wires between them: the strobe flops
(sdfrtp_1) ran 500 to 900 um to the flags, the decode's nor3_1 and the
response's o21ai_1 cells took loads 60 to 90 um away, and the o21ai_1 and
a21oi_1 spares, which reach 0.75 ns at ss with about 20 fF, drove long nets.
The strobe of HOST_DROPPED alone slowed its counter's path by 1.1 ns, and the
strobe of SWEEPS_DROPPED, which starts the fast mode's worst path of release
1.0, took that path from +1.449 to +0.911 ns (``make patch-report``).

What changed
------------

Seven trials, each routed and judged by ``make patch-report``, led to the
structure below (commits 4c94ccf to dbc4b7c). One of them, a generic repair
that gave each slow net the free buf_4 nearest its driver, was dropped: the
nearest free buffers lay 130 to 500 um from the drivers and took no load.

- The strobes and word_data are read from copies that release 1.1 already
  has, behind buffers and inverter pairs, found by query, so the strobe flops
  drive no new wire and the path into sweeps_dropped[30] keeps its slack.
- Each weak gate of release 1.1 that the change reads feeds spares in the
  group beside it only (group 31 at the decode). Every net that leaves a
  group starts at a buf_4, an inv_2 or a two-drive gate; the strobe of
  SWEEPS_DROPPED, whose copy is a buf_2 that already runs 180 um, gets a
  buf_4 from the group at its driver.
- The response's bits 0 and 1 end in o21ai_1 cells, which can't drive a wire
  to a spare group. The patch holds low the B1 input of that gate instead,
  which forces the bit high, and so leaves the gate's short wire to its flop.
- The flags stand beside their clears, each with a buf_4 toward the response.
- One spare nand2_2 of group 41 is not taken, because with every other wire
  held the router found no access to its output pin (DRT-0073).
- The spare check takes the list of taken spares, and the patched database
  gets the spares' dont_touch back, which DEF does not carry.

Results
-------

The figures are from the sign-off command's whole run with ``--record`` in
the working folder on run 19 (DEF SHA-256 c36fdb07bc4ae350...), and from the
project's own checks on the same layout.

.. list-table:: Run 18 (release 1.1) against run 19 (release 1.2)
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - Cells added, removed, resized, moved (frozen check)
     - 
     - 0, 0, 0, 0
   * - Nets rerouted (frozen check)
     - 
     - 77, every other wire as in run 18
   * - Spares taken
     - 
     - 38 of 1,695, in groups 30, 31, 41, 42, 48, 93 and 104
   * - Setup, fast mode at ss
     - +1.485 ns
     - +1.092 ns, word_address[9] through the decode of LOSS to response_data[2]
   * - Setup, slow and shift modes at ss
     - +2.179, +3.765 ns
     - +2.179, +3.765 ns
   * - Hold, every mode, at ff
     - +0.091 ns
     - +0.091 ns
   * - Strobe path into sweeps_dropped[30], fast mode at ss (``make patch-report``)
     - +1.449 ns
     - +1.435 ns
   * - Worst setup through a taken spare at ss, fast / slow / shift (``make patch-report``)
     - 
     - +1.015 / +4.297 / +15.201 ns
   * - Worst hold through a taken spare at ff, every mode (``make patch-report``)
     - 
     - +0.333 ns, into the flag of bit 0
   * - Pins over the slew and load limits
     - 0
     - 0
   * - clk_core insertion, fast / slow (``make check-clock``)
     - 3.396 / 3.375 ns
     - 3.408 / 3.386 ns
   * - clk_core skew
     - 0.448 ns
     - 0.456 ns
   * - Clock-pin slew at tt
     - 124.4 ps
     - 124.4 ps
   * - Power, IR drop
     - 174.7 mW, 0.065%
     - 174.7 mW, 0.065%
   * - Scan chains (``make scan-sim``)
     - 941 to 943 flops, 7,535 in all
     - 941 to 943 flops, 7,535 in all, the three flags on their chains

The latest clk_core sink moved to u_regs.g_coefficient[10].stored[7], whose
leaf runs beside the new wires at the decode. Read from the DEF, run 18 itself
gives 3.400 ns at its latest sink, so the patch's wires add about 8 ps there,
by coupling. The fast mode's worst setup is now a path through the patch,
with 1.09 ns to spare.

Sign-off excerpt
~~~~~~~~~~~~~~~~

::

    PASS  equiv        6 of 6 items passed, 111 s
    PASS  frozen       7 of 7 items passed, 240 s
    PASS  electrical   28 of 28 items passed, 1150 s
    PASS  slack        78 of 78 items passed, 1151 s
    PASS  drc          3 of 3 items passed, 1586 s
    PASS  routing      6 of 6 items passed, 1691 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS abha_sdm: 30 passed; not applicable: rebuilt, levels, faults, record

    check: PASS ties: 0 faults: {}, 38 spares taken into use
    check: PASS fast_insertion: latest 3.408 ns at u_regs.g_coefficient[10].stored[7]$_DFF_PP0_/CLK, limit 3.5 ns
    patch-timing: fast ss_100C_1v60 strobe path max slack 1.435 ns
    patch-timing: fast ss_100C_1v60 max worst through the patch 1.015 ns at spare_30_a22o_1_8

The changed wires and the taken spares (red), with the other spares nearby
(blue), and the whole routed layout:

.. image:: run19_patch.png
   :width: 480
   :alt: Changed nets of run 19

.. image:: run19_routed.png
   :width: 240
   :alt: Routed run 19

Release 1.2
-----------

Release 1.2 is commit b26dfbe, whose flow builds run 19. It differs from the
record above by one change to the patch stage, which records the patched
layout's core reset tree (the base's 1, 4, 16 and 71 buffers, with 626 loads
for 623) in its database, because ``make reset-report`` had stopped on a
database without that record; the DEF stays c36fdb07bc4a.... A fresh clone of
b26dfbe with an empty build folder and HOME ran ``make signoff``: it rebuilt
release 1.1's DEF (82eb34433c611f25...), patched it to the same DEF, the
sign-off command gave SIGNOFF PASS with the record check passing against
runs/signoff.csv, and every own check passed. In the same clone
``signoff run signoff/abha_sdm.toml --release`` gave SIGNOFF PASS with the
release bars, ``make handoff`` built and checked every view of the patched
layout, the spare list with 38 of its 1,695 cells marked in use, and
``make reset-report`` gave the core reset's figures. A clone of the commit
before, faa361e, whose layout is the same, had passed the same runs, apart
from the reset report.

::

    patch: the rebuilt base DEF is release 1.1's, 82eb34433c611f254a93808f08c23b231e07323f54d83d7b06b38273cc37d816
    patch: core reset tree by level, loads last: 1 4 16 71 626
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  frozen       7 of 7 items passed, 267 s
    PASS  slack        78 of 78 items passed, 1171 s
    PASS  drc          3 of 3 items passed, 1671 s
    PASS  gatesim      24 of 24 items passed, 2302 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS abha_sdm: 30 passed; not applicable: lock, rebuilt, levels, faults

    check: PASS ties: 0 faults: {}, 38 spares taken into use
    check: PASS fast_insertion: latest 3.408 ns at u_regs.g_coefficient[10].stored[7]$_DFF_PP0_/CLK, limit 3.5 ns
    signoff: exit 0

    $ signoff run signoff/abha_sdm.toml --release -j 6 --out build/signoff/release
    PASS  gatesim      24 of 24 items passed, 2298 s
    PASS  mutants      2 of 2 items passed, 2377 s
    SIGNOFF PASS abha_sdm: 30 passed; not applicable: lock, rebuilt, levels, faults

    reset: fast ss_100C_1v60 recovery wns 7.622 removal wns 1.247 latest arrival 6.464 tree 2.102

The lock check is not applicable in a clone outside the project's working
folder, where the specification's limits file is not at hand; the working
folder's ``--record`` run above passed it.

Open
----

- The fast mode's worst setup fell from +1.485 to +1.092 ns, on the decode of
  LOSS, whose path crosses three groups.
- clk_core insertion has 0.092 ns of margin to its 3.5 ns limit.
- The patch's own timing (``make patch-report``) extracts with the flow's
  tool, and reads the worst setup through the patch 0.08 ns below the
  sign-off command's.
