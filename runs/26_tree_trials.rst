Run 26 trials: the macro gate step on run 25's placement
========================================================

Run 25's layout, with the tree stage's feed buffers, misses the power goals and the own skew
limit (82.1 ps at SS, extracted). These trials measure what the macro gate step costs: the
tree stage was run again on run 25's placed database in three forms, then global routing.
They are trials, not runs: no detailed routing, no engineering change and no sign-off.

How they were made
------------------

The trials were run by hand, in the steps that ``runs/26_tree_trials.sh`` writes down; the
script itself was not run. Each trial is a clone of ``c892f72`` with one change to the tree
stage, whose build folder holds run 25's files up to ``3_place.odb``. The flow ran the tree
stage and global routing at 4 threads; the workload power was estimated on ``4_cts.odb``
(``make power-estimate STAGE=4_cts``, placement parasitics, SS), and the own clock check ran
on the same database with placement parasitics in ``func`` (``ESTIMATE_PARASITICS=1``). The
feed column is run 25's own ``4_cts.odb`` and ``5_1_grt`` log, measured the same way from its
checkout.

* feed: the tree stage of ``main`` (``0a2b96d``), each macro gate moved directly or through
  a BUFx12f feed buffer.
* direct: ``0a2b96d`` reverted, so a gate moves directly only (run 24's step).
* none: ``macro_reach`` set to 0, so no gate moves.

.. list-table:: Tree stage forms on run 25's placement (``4_cts.odb``, placement parasitics)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - feed (run 25)
     - direct
     - none
   * - macro gates moved
     - 17, 15 through a feed
     - 5
     - 0
   * - insertion at SS, FF (ps)
     - 352.9, 254.8
     - 352.9, 254.8
     - 352.9, 254.8
   * - skew at SS, FF (ps)
     - 58.9, 51.4
     - 64.7, 55.2
     - 65.3, 55.2
   * - SRAM offset at SS, FF (ps)
     - 45.7, 34.8
     - 56.9, 44.9
     - 62.6, 44.9
   * - standard cells, workload at SS (mW, estimate)
     - 11.934
     - 11.789
     - 11.789
   * - of it the clock tree's buffers
     - 3.243 (306 cells)
     - 3.067 (291 cells)
     - 3.066 (291 cells)
   * - hold cells in ``4_cts.odb``
     - 6,667
     - 6,869
     - 7,019
   * - setup after global routing's repair (ps)
     - -3.0
     - -1.0
     - -1.9
   * - hold buffers added at global routing
     - 420
     - 574
     - 409

The 15 feed buffers cost 0.145 mW of standard-cell power at this stage, most of it in the
clock tree's buffers (0.18 mW); the direct moves cost nothing measurable. On placement
parasitics the feed buffers give the lowest SRAM offset and skew, but run 25 showed that
these parasitics do not rank the forms: extracted, its offset rose from 45.7 to 55.2 ps and
its skew from 58.9 to 82.1 ps, while release 1.1, with no macro gate step, read 59.0 and 66.9
ps extracted. Every form misses the 20 ps offset.

Not checked
-----------

* ``runs/26_tree_trials.sh`` was not run as a whole; its steps were run by hand, as above.
* No form was routed, extracted or signed off here; the skew and offset of direct and none
  after extraction are not known.
* Run 26's figure of 71.248 mW less the 0.145 mW of the feed buffers (71.10 mW) is an
  estimate from two stages and two parasitic sources, not a measurement.
