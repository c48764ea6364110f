001 First synthesis and queue depth
===================================

The first synthesis of the whole chip ran Yosys through the flow at the slow
corner (slow_1p08V_125C), hierarchical, with the ABC area script, the
instantiated clock gates kept and the pad cells on the don't-use list.
QUEUE_DEPTH reaches ``delgany_core`` through a parameter of the pad top that
the flow overrides (``VERILOG_TOP_PARAMS``), so the RTL was not edited between
runs.

Cells are counted after OpenROAD's ``remove_buffers`` on ``1_synth.odb``,
which takes out the buffers that ABC inserted, and exclude the 76 pads and
eight macros. The area is standard-cell area before scan replacement.

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - cells in netlist
     - ABC buffers
     - cells
     - area (um2)
     - flip-flops
   * - 8
     - 93,165
     - 4,442
     - 88,723
     - 1,084,741
     - 7,533
   * - 4
     - 77,723
     - 3,652
     - 74,071
     - 920,930
     - 6,513

The RTL has changed since, mostly in the voters' disagreement flags. The
same count on the current RTL gives 85,740 cells and 1,078,873 um2 at
depth 8 (7,545 flip-flops) and 71,823 cells and 921,728 um2 at depth 4
(6,525 flip-flops).

Each queue entry costs about 3,500 to 3,660 cells and 40,000 um2, three
copies of an 85-bit entry with its voters, so the count rises steadily with
depth and depth 12 would give about 100,000 cells. Within the accepted 4 to
12, depth 4 comes nearest the estimate of 31,000 cells, and the flow now
sets ``QUEUE_DEPTH ?= 4``.

Even at depth 4 the count is 2.3 times the estimate and above the locked
ceiling of 62,000 cells. Most of it is voting: every copy votes every state
bit of all three copies, and on the current RTL the ``tmr_vote`` instances
alone hold 34,465 cells (329,409 um2), about 46% of the netlist.
Synthesis settings do not close a gap of this size, so it stands as an
open item against the RTL and the cell ceiling.

The core side follows from these figures. At depth 4, 922,593 um2 of cells
(with the tie cells of the floorplan step) and 781,647 um2 of macros need an
L of 3.70 mm2 at 46%, that is S = 2041.6 um. The side is set to 2026.08 um,
67 steps of 30.24 um, which keeps sites, rows and tracks aligned to the core
origin and gives 46.7% starting utilization. Later RTL changes have moved it
between 46.4% and 46.8%, inside the floorplan check's one point.
