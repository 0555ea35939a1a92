ECO against the shift mode
==========================

The first routed layout missed hold in shift mode by 1.44 ns at ss and 0.59 ns
at ff, on paths between the host or ring tree and the core tree (see
`first_route.rst`_). The ECO stage reads ``6_final.odb`` with the shift mode's
constraints, removes the fill, extracts the wires, repairs slew and pads the
hold paths with a margin of 0.05 ns, legalizes, frees the wires of the nets on
every new or moved cell, and routes them again before filling. It also cured
three slew faults of up to 0.03 ns that extraction with the kit's slow-corner
rules showed.

::

   worst slack min -1.62
   tns min -57.89
   eco: repair touched 490 nets in 5 s
   eco: detailed route took 2 s, 0 violations left

.. list-table:: Worst hold slack on extracted wires (ns)
   :header-rows: 1

   * - Mode and corner
     - Before
     - After
   * - shift, ss
     - -1.439
     - +0.239
   * - shift, ff
     - -0.593
     - +0.086
   * - fast, ff
     - +0.030
     - +0.101
   * - slow, ff
     - +0.028
     - +0.101

Setup after the change, at ss: fast mode +0.604 ns, slow mode +3.662 ns,
shift mode +3.957 ns. The padding sits on crossings that the functional modes
bound by a maximum delay of one core period, and it costs none of their slack.
Cell area grew by 2,683 um2.

The result, ``7_eco.def`` and ``7_eco.gds``, has not been through the sign-off
command, the KLayout DRC deck or LVS. A balanced host and ring tree, ending
with the core's, would make most of this padding unnecessary.

.. image:: routed.png

.. _first_route.rst: first_route.rst
