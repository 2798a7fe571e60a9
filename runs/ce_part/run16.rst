Partition run 16: the tree at the layers' width, and a route lost to memory
==========================================================================

Run 16 rebuilds the partition from commit 03b22bc with two changes against
run 15: the reset values of sig and its low flag (``rtl/part/ce_config.sv``),
and the clock tree's upper levels at the layers' minimum width, without the
double-width rule whose spacing the detailed route of run 15 broke in 46
places (runs/ce_part/signoff_r15.rst). The filter's rework for three lanes
(commits fbda749 and 3373bd0) came later and is not in this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Latest flop SS (ps)
     - Earliest (ps)
     - Run 15 latest (ps)
   * - Placement
     - -0.9
     - -11.8 (before the tree)
     -
     -
     -
   * - Tree (estimate)
     - +4.8
     - +7.9
     - 278.6
     - 214.8
     - 280.9
   * - Global route
     - -30.9 (TNS -54.1)
     - +8.9
     - 287.2
     - 219.1
     - 251.7

In shift mode global route read setup +3,611.1 ps at SS and hold +9.8 ps at
FF, and the partition held 108,639 cells after the tree's hold repair.

At global route the tree reads 35.5 ps later than run 15's, which had the
wide rule on its upper levels in the estimate. Run 15's routed tree read
268.7 ps, 17 ps over its global-route figure in the other direction, since
extraction does not see the wide wire; how run 16's tree reads routed is
not known, because its route did not finish.

Detailed route
--------------

The detailed route on eight threads went down as follows::

    pass            violations
    first           47,344
    optimization 1   8,986
    optimization 2   7,049
    optimization 3     257
    optimization 4      35
    optimization 5       4
    optimization 6       4

In run 15 the second optimization pass had already reached 23. Most of the
difference lay in M3 spacing (1,708 markers after the second pass, against
2,043 after the first), which the third pass cleared. At 1 h 13 min, in the
seventh pass on stubborn tiles, the kernel ended the router::

    [INFO DRT-0195] Start 7th stubborn tiles iteration.
    Command terminated by signal 9
    Elapsed time: 1:12:57[h:]min:sec. ... Peak memory: 39801092KB.

The router's peak was 39.8 GB of the machine's 47 GB, and a CI run of the
project's checks had been started beside it about 15 minutes earlier. The
machine has no swap, so the two together ran out of memory. The partition's
detailed route and its ECO (both about 40 GB) must run alone, with nothing
beside them but jobs of a few GB.

Not done
--------

No routed database, extraction, ECO or sign-off came out of run 16. Run 17
starts from the RTL with the filter's rework, with the same flow.
