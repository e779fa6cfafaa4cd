Release runs
============

``make signoff`` (scripts/signoff.sh) builds every stage that is out of date, runs sign-off at both levels and then our own checks, and records each step in ``build/release``.

First run on the new machine
----------------------------

Started at commit 9673e77 with ``SIGNOFF_RECORD=1``, after run T6 and its ECO had been built from an empty ``build/`` with the same make targets (tile_eco.rst).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Seconds
   * - tile_layout (``make tile-eco``, reused)
     - PASS
     - 47
   * - tile_views (``make tile-views``, reused)
     - PASS
     - 47
   * - tile_signoff
     - FAIL: ``SIGNOFF OPEN bc7e_tile``, 25 passed, open: size
     - 1,622
   * - top_layout (``make top-final``)
     - P8 routed to GDS after 2 h 8 min (no router violation); its ECO stage was running when this was written
     -

The tile's layout from synthesis to its ECO took about 3 hours at eight threads (synthesis 4 minutes, placement 15, clock tree 7, global route 20, detailed route 75, final report and GDS 10, ECO 52).
The reused steps took 47 s each, which the flow spends reading its logs.
The top's steps, its sign-off and our own checks are still to be recorded.
