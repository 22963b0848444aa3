======================================
Clean make signoff of main, 2026-12-26
======================================

The clean run of a1bf9e4 needed about 8 h 20 min end to end (``runs/release.rst``), more than a session. A second clean run, of main as this session left its flow, was therefore started as soon as that flow was settled, so that the next session can finish it.

- Started at 05:40 UTC on 2026-12-26 with ``make signoff`` in a fresh clone of a5e61aa at ``/var/cache/rel2/main``, its build folder a link to an empty ``/var/cache/rel2-build``. A link to the shared folder stands beside the clone, so its sign-off compares the lock as runs from the project's checkout do.
- At about 06:00, during the lane's flow, the clone was fast-forwarded to 9942422. That commit changed only ``runs/signoff.csv`` (the lane's recorded figures), ``runs/lane_signoff_record.txt`` and ``signoff/pending``, none of them an input of the flow; without it the lane's ``record`` check would have failed on the figures of the lane of a1bf9e4, as in the first clean run. Later commits of records and pending rows are pulled the same way before its sign-off steps run.
- The flow's inputs are those of b87b28c (top clock trees) with the bump points of 5c43d8b and the top's sign-off at 13 threads (a5e61aa). The lane it builds is the one recorded in ``runs/lane_signoff_record.txt``: the same flow at the same 8 threads.

To finish it in a later session, if the machine and ``/var/cache`` are kept: ``cd /var/cache/rel2/main && git pull --ff-only && make signoff``. Every stage whose inputs' content is unchanged is kept; the sign-off steps, checks and simulations run again. If the folder is gone, the run starts again from a fresh clone.

At about 8 h 20 min the run cannot reach its verdict within the session that started it; how far it got is in the issue's closing note and in the README.

Not finished
============

The run stopped with the session: the lane had reached its ECO stage and the top its synthesis. It was not resumed, because the next session changed the RTL (the reset distribution, the 8-bit BFN, the R16 commit rule and ``ENGINE_WIDTH`` 14) and the flow (skew taps, the lane's routing settings and ECO margin, the top's lane pitch and clock trees), so every stage it had saved was out of date. It gave no figure.
