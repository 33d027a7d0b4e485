Top on the new slice's global route, tree and global route
==========================================================

This run built the top through make (eight threads) with the flow of commit
c47544c on the views of slice-route-13's global route, whose input checks
take the slice's derates. A trial of the same stages in a scratch build
(top-route-6t), on a slice whose tree stage had the trunk's nets left out
but no early branches (slice-cts-5, trial 6) and on views without the
derates, ran beside it on six threads.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-6t (trial)
     - top-route-6
   * - hold buffers of the tree stage
     - not read
     - 11,344 (8,213 in top-route-5)
   * - first global route: overflow; setup, hold
     - 0; -85.3 ps, -47.3 ps
     - 3 tracks; -114.7 ps, -50.1 ps
   * - after repair, estimate: setup, hold
     - -82.9 ps, +15.0 ps
     - -103.0 ps, -23.2 ps
   * - second global route: overflow; setup, hold
     - 0; -53.0 ps, +2.6 ps
     - 3 tracks; -121.7 ps, -36.6 ps

The worst setup path of top-route-6 at global route starts at ``u_slice6``
and ends at ``u_merge_hub.u_arbiter.grant[2]``: the clock reaches
``u_slice6``'s clock pin at 387.2 ps, the view's arc to ``cpl_valid`` takes
677.9 ps at SS into 20.2 fF, and the grant register is clocked at 572.0 ps
after the edge. The tree stage had balanced the top's registers (617.4 ps)
against the slices' (trunk at the pins 311.8 to 326.7 ps, plus an insertion
of 300.2 ps taken midway between the view's shortest and longest clock tree
paths); at global route the trunk reaches the pins about 60 ps later and
the register branch about 45 ps earlier than the tree stage estimated, and
the slice's 2,507 port registers are clocked at 369.0 ps on average at its
global route, 69 ps after the midway figure. The worst path of top-route-6t is the
media response write input of ``u_slice1`` (560 ps budget), where the
slice's setup check of 229.4 ps at SS follows the early ingress registers
of that slice's tree.

The top's ECO stage needs the views of the slice's first fix stage and had
not started when this was written; the detailed routes of both were still
running.
