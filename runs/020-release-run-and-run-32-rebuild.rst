020 The release run on run 31, and run 32: the release commit rebuilt
=====================================================================

Release 1.0 asks for one ``signoff run --release`` on the run of record,
and for the release commit to build from a clean checkout to the
README's figures within sign-off's record tolerance. Both ran on
2026-12-27, side by side, from 17:45:

- the release run, on run 31's final database and GDS (runs/019);
- run 32, a clean clone of commit 1e81333 (the release commit f79c05d
  with changes to README.md, doc/ and runs/ only) with an empty build
  folder: ``make gds``, then the steps of ``make signoff`` with
  ``SIGNOFF_FLAGS=--release``, then ``make views``.

The release run
---------------

In a clean clone of commit 1e81333 beside the shared folder, whose build
folder linked run 31's ``flow`` and ``gds`` folders, from 17:45:50:

.. code-block:: text

   signoff run signoff/delgany.toml -D stage=eco --release -j 6 --out build/signoff/release

It took 32 min 16 s (largest process 12.0 GB, against 12.4 GB in run
31). Condensed, with the long lines cut with "...":

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock, design, size, bench, structure, antenna, placement,
         crossings, coverage, equiv, rtl, grid, parasitics, electrical,
         power, slack (60 of 60), corners, constrained, clocks, sdc,
         exceptions, ir
   FAIL  routing      4 of 5 items passed, 879 s
           fail top_layer: 48 nets above Metal5: BIST_PASS on TopMetal2 at 2646.000 2133.000 um, CLK on TopMetal2 at 1043.000 2646.000 um, ... [open: tool: ...]
   PASS  gatesim      24 of 24 items passed, 1072 s
   PASS  macros       11 of 11 items passed, 1082 s
   PASS  drc          3 of 3 items passed, 1380 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 1024 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  mutants      2 of 2 items passed, 1450 s
   PASS  lvs          22 of 22 items passed, 1928 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: ... setup_slack_ns=0.005949 hold_slack_ns=0.079978 timed_endpoints=66273 exceptions=17 excepted_endpoints=15326 max_delays_ns=90.533
   SIGNOFF FAIL delgany (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

**SIGNOFF FAIL.** At a release the routing group's ``tool:`` row counts as
failed: sign-off still counts the 48 signal bond pads on TopMetal2 as nets
above Metal5, as on every run since run 17 (signoff 1.6d, the version on
this machine). Nothing else fails. Beside run 31's own sign-off run
(runs/019) the release run differs in three ways, all sign-off's own:

- record compares the run's 17 figures with the committed
  runs/signoff.csv and passes 19 of 19 items; the figures are run 31's,
  digit for digit.
- mutants counts the design's own bench alone, ``delgany_tb``: 8
  survivors, 3 of 30 in all (90%) and 5 of 20 in control (75%), against
  85% and 70%. With ``bist_fault_tb`` run 31 counted 27 of 30 and 18 of
  20. Survivors 0, 20, 25, 91 and 97 are the five that tb/README.rst
  lists; 92, 104 and 109, in bist_ctrl, are the ones that only
  ``bist_fault_tb`` catches, which a release does not count.
- drc runs the kit's main rules and density, and not the extra rules,
  which it leaves out at a release of over 10,000 cells. Run 31's own
  sign-off run passed all six decks of the extra rules on the same GDS.

The README's release section and doc/integration.rst give this verdict.

Run 32: the release commit from a clean checkout
------------------------------------------------

``make gds`` in a clean clone of commit 1e81333 with an empty build
folder, at the Makefile's thread counts, from 17:46:34 to 19:57:58
(2 h 11 min 23 s; largest process 7.7 GB, the detailed router). The
release run above ran beside it for its first 32 min. Stage times, from
the logs' time stamps:

.. list-table::
   :header-rows: 1

   * - stage
     - run 32
     - run 31
   * - synthesis and floorplan
     - 2 min
     - 3 min
   * - placement
     - 15 min
     - 22 min
   * - tree
     - 9 min
     - 14 min
   * - global route, then its hold session
     - 12 + 2 min
     - 19 + 3 min
   * - detailed route with its antenna rounds
     - 50 min
     - 72 min
   * - fill, the flow's final report and GDS
     - 6 min
     - 10 min
   * - sign-off's extraction for the ECO
     - 5 min
     - 7 min
   * - ECO, its report and GDS
     - 27 min
     - 41 min
   * - GDS with seal ring and fill
     - 3 min
     - 4 min

Run 31 shared the machine with a CI clone during placement, the tree and
global route (runs/019); run 32 with the release run for 32 min. The
thread counts were the same, so the difference is load, and the results
did not move:

.. list-table::
   :header-rows: 1

   * - file
     - run 32 against run 31
   * - placement database (``3_place.odb``), tree database
       (``4_cts.odb``), route guides
     - byte for byte the same
   * - the flow's final DEF and netlist
     - byte for byte the same
   * - the ECO's final DEF and netlist
     - byte for byte the same; the ECO read the same lists (setup
       -0.1179 ns on 4 endpoints) and sized the same 2 cells
   * - the ECO's GDS, and the GDS with seal ring and fill
     - the same but for the dates of the library and its 306 cells
       (hashed with those dates set to zero)

Then, in the same clone, the steps of the ``signoff`` target, with
``--release`` and without running the ECO again (the target's ``gds``
prerequisite would have repeated the ECO's 27 min to the same files):
``make own-sims`` beside ``signoff run signoff/delgany.toml -D stage=eco
-j 6 --release --out build/signoff/delgany``, then ``make own-layout``,
then ``make views VIEW_EXTRACTION=build/signoff/delgany``, from 19:58 to
20:40:

- sign-off: 32 min 53 s, SIGNOFF FAIL with the same lines as the release
  run above: 29 groups passed, routing failed on its ``tool:`` row, and
  record passed 19 of 19 items. Its figures line is run 31's, character
  for character, and so are its notes.
- ``make own-sims``: all pass, with run 31's results: BIST 5,138 cycles
  with BIST_RESULT 0x00FF; the planted coupling fault in macro 3 and stuck
  bit in macro 6 fail exactly those macros; read latency 7 cycles; 16
  chains of 423 and 424 flip-flops shift at 25 MHz; no output unknown
  after reset; 7 fault cases fail as expected; 5 upsets pass.
- ``make own-layout``: 60 of 60 checks pass, in 509 s.
- ``make views``: 20 views built and checked in 61 s. Against the views
  that the release commit built from run 31 (runs/019), the netlists,
  LEF, Liberty models, SDC, source constraints and pad list are byte for
  byte the same; the SPEF files differ in their ``*DATE`` line alone, and
  the GDS in its dates alone.

So the release commit rebuilds from a clean checkout to the README's
figures, and sign-off's record item finds them within its tolerance.
The whole ``make signoff`` without ``--release`` did not run again:
its drc would add the extra rules' decks, about 2 h 30 min on one core,
which run 31 passed on the same GDS.

Not run
-------

- The ``signoff`` target itself, as one make, in run 32: its steps ran
  one after the other as above, and the ECO did not run a second time.
- The kit's extra rules at the release (sign-off leaves them out).
