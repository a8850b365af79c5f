Run 07: the L2 port mapped on its own
=====================================

Run 06 left the resolve beat address in ``u_l2_port`` (a 28-bit add) mapped
as a ripple chain, for the same reason as the blend lane before it. This run
kept ``rop_l2_port`` as its own module through technology mapping as well,
on the RTL of run 06, with ``make place THREADS=4`` in a scratch build.

In netlist-only timing the change moved the path into ``resolve_addr`` from
-49.5 ps to +264 ps, for 649 more cells (73,505 in all). After placement and
repair it did not help::

    placed func: WNS -85.5 ps, TNS -37670.5 ps
    placed shift: WNS 443.5 ps, TNS 0.0 ps

The worst path moved to the intake (``u_intake.issue_pointer`` to
``tag_color``, -85.5 ps), which the change does not touch, so the difference
most likely comes from the spread of placement and repair rather than from the
L2 port. The change was not taken. The intake path and the spread of about 40
ps between runs of near-equal netlists are the next things to look at.

.. list-table::
   :header-rows: 1

   * - figure
     - run 06
     - run 07
   * - cells at synthesis
     - 72,856
     - 73,505
   * - placed WNS, func
     - -44.5 ps
     - -85.5 ps
   * - placed TNS, func
     - -32.7 ns
     - -37.7 ns
   * - placed WNS, shift
     - +470.5 ps
     - +443.5 ps
