Run 26: the earlier releases built again at release 1.4
========================================================

CI no longer lays out releases 1.0 to 1.3, so their layouts were built once
at this release, from the sources of commit 4312795 in the working tree,
with ``make route-top route-eco`` (release 1.0's tile and top and release
1.1's ECO top), ``make route-top-1g6`` (release 1.2's grade) and ``make
route-top-r13 route-top-1g6-r13`` (release 1.3.1's two grades), the layout
stages that ``make signoff-1.0`` to ``make signoff-1.3`` start from. Their
sign-offs were not run again.

Each routed layout was compared with the one that run 22 made from commit
9852985 (its release run for releases 1.0, 1.1 and 1.3.1, and its CI run for
release 1.2), ``6_final.def`` against ``6_final.def`` without the lines that
name the tool's build:

.. list-table::
   :header-rows: 1

   * - Release, level
     - Same as run 22
   * - 1.0 tile, 1.0 top
     - yes, yes
   * - 1.1 ECO top
     - yes (byte for byte)
   * - 1.2 tile, top (1.6 GHz)
     - yes, yes
   * - 1.3.1 tile, top (1.4 GHz)
     - yes, yes
   * - 1.3.1 tile, top (1.6 GHz)
     - yes, yes

Every layout is the recorded one, so the recorded sign-off figures of
releases 1.0 to 1.3.1 stand for this commit. ``make check-lef-reference``
then built release 1.1's abstracts from the ECO top again and found them
equal to the copies in ``signoff/reference`` that release 1.4's LEF match
checks read (``CHECK lef_reference PASS``).
