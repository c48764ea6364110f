003 Copy regions in the global placer
=====================================

Each copy first had one exclusive region of two boxes, its band in the
south spine and its band in the north spine. Global placement finished, but
the detailed placer stopped::

    [ERROR DPL-0017] cannot place instance u_core/u_copy0/u_scheduler/state_q\[330\]$_DFF_PN0_.

In the failed database 41,966 of the copies' cells sat outside their boxes,
spread over the space between the two bands. The global placer keeps a
group within the bounding box of its region, not within its boxes.

With one region per band (``copy0_south``, ``copy0_north`` and so on) the
global placer diverged instead. It charged the blocked square's hard
placement blockage, 456,962 um2, to every region, although the square lies
in none of them::

    [INFO GPL-0015] Region area:                376546.061 um^2
    [INFO GPL-0017] Fixed instances area:       456962.083 um^2
    [INFO GPL-0019] Utilization:                  -279.562 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The square has no rows, so nothing can be placed in it without the
blockage. The hook before global placement now lifts the blockage, and the
check after it puts the blockage back and moves out of the square any
buffer that the placer's timing repair dropped there. A trial with the
blockage removed gave the regions 0 um2 of fixed area and 59.7% utilization,
and the run then placed legally.

.. list-table::
   :header-rows: 1

   * - regions
     - global placement
     - detailed placement
   * - one per copy, two boxes
     - finished, 41,966 cells outside their boxes
     - DPL-0017
   * - one per band, blockage kept
     - GPL-0305 (diverged)
     - not reached
   * - one per band, blockage lifted for the placer
     - finished, weighted congestion 1.28
     - legal, 0 cells in wrong regions

The placer also leaves buffers of its own in no group. Those that global
placement put inside a band join that band's group before legalization
(2,821 in the final run), so the detailed placer does not push them out.
