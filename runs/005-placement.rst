005 Placement at the slow corner
================================

The flow ran from synthesis to detailed placement in 9 to 13 minutes on
eight threads (QUEUE_DEPTH 4, starting utilization 46.4% to 46.8% as the RTL
moved), and through global placement, the part that CI runs, in 6 to 10
minutes, most of it in the global placer. Placement is timing driven
with the scan flops already in. The SDC is the flow constraints, with the
macro clock pins 0.6 ns early, the smaller lead of the 0.6 to 0.9 ns that
the plan budgets for the early branch, because the read capture is the path
that the lead must rescue. Figures are at slow_1p08V_125C with placement
parasitics and ideal clocks.

The first legal placement missed by 1.33 ns on a functional path and by
3.6 ns on TEST_MODE strap paths. The straps are now false for setup in the
flow constraints. What remained was a -0.46 ns path of weak gates on long
nets, since the placement stage only repairs slew, capacitance and fanout:
a nand2_1 in ``u_rx_fifo`` drove 0.14 pF into copy 2 with a 1.3 ns edge. A
setup pass before legalization (``flow/repair_place.tcl``) took 5 s, upsized
20 gates and added 6 buffers. The final column is a clean run of the
finished flow on the current RTL.

.. list-table::
   :header-rows: 1

   * - path group
     - without the setup pass (ns)
     - final run (ns)
   * - CLK
     - -0.46
     - +0.01
   * - asynchronous (recovery)
     - +0.22
     - +0.28
   * - path delay (crossings, straps)
     - +0.86
     - +1.06
   * - RX_CLK
     - +3.09
     - +2.34
   * - SCK
     - +6.06
     - +6.05
   * - TX_CLK ports, clock ideal
     - -3.82
     - -3.64
   * - TX_CLK ports, link clocks propagated
     -
     - +1.70 (hold +2.27)
   * - hold, worst
     - +0.46
     - +0.36

The TX_CLK ports carry the whole TNS of -59.5 ns. With ideal clocks the
forwarded clock has no latency, while the data path pays the output pad at
10 pF. With RX_CLK and TX_CLK propagated through the placed nets, the clock
also pays the inverter and its own pad (4.2 ns), and every port passes.

Read capture
------------

The worst SRAM read path is 6.78 ns of macro clock-to-output, two
repeaters, a buf_4 that fans the bit out to the three copies (0.24 pF) and
two gates, arriving 7.71 ns after the registers' clock edge, with +0.18 ns
of slack against the 0.6 ns lead. The specification asks for 0.5 ns at
sign-off, so the branch must lead by about 0.9 ns, the top of the budget,
or the capture registers must sit nearer the pin edge.

Paths for the RTL
-----------------

These are the longest functional paths after the setup pass. They pass now,
with little margin, and will lose some to the clock tree and extraction.

.. list-table::
   :header-rows: 1

   * - start
     - end
     - cells
     - delay (ns)
     - slack (ns)
   * - ``u_rx_fifo/rd_gray_q``
     - ``u_copy0/u_queue/state_q``
     - 34
     - 7.89
     - +0.01
   * - ``u_bist_ctrl/u_state/copy1_q``
     - ``u_copy1/u_scheduler/state_q``
     - 21
     - 7.73
     - +0.14
   * - ``u_bank3/u_data`` (A_DOUT)
     - ``u_copy1/u_decode_south/state_q``
     - 6
     - 7.71
     - +0.18
   * - ``u_copy0/u_scheduler/state_q``
     - ``u_copy2/u_scheduler/state_q``
     - 23
     - 7.71
     - +0.19
   * - ``u_tx_fifo/wr_gray_q``
     - ``u_copy1/u_scheduler/state_q``
     - 29
     - 7.86
     - +0.05 (previous run)
   * - ``u_decode_north2/state_q``
     - ``u_copy1/u_scheduler/state_q``
     - 17
     - 7.72
     - +0.19 (previous run)

The FIFO paths start at a Gray pointer, vote it, convert it to binary and
compare it in the same cycle in which a copy decides its merge or grant.
Registering the receive FIFO's head word and the transmit FIFO's occupancy
would take 10 to 12 cells off each. The BIST path runs from the voted run
state into every copy's grant logic, and the north-result path carries a
decoded word around the bank rows into the scheduler's read-modify-write
merge, about 900 um. Cells count after the launching register.

Congestion and layout
---------------------

The placer's routability estimate ended at a weighted congestion of 1.30
and inflated cells by 13.3%. A global route of the placed database was
stopped after 13 extra iterations (about 12 minutes), because the 4,873-pin
CLK net is still one unbuffered net before the tree. Overflow is therefore
not measured yet.

The single units land where the plan puts them: ``u_link_rx`` and
``u_rx_fifo`` in the west strip, ``u_link_tx`` and ``u_tx_fifo`` in the
south strip, ``u_csr``, ``u_spi_slave`` and ``u_bist_ctrl`` east of the
column below the blocked square. ``u_read_pipeline`` is spread along the
channels between the south bands, near the three copies that it votes,
rather than east of them.

Early sign-off
--------------

``signoff run --early`` on the global placement gave SIGNOFF PARTIAL with
lock, constrained (26 items), sdc (31) and exceptions (3) passed; it notes
13,026 scan pins without a driver, which an early run allows until the
chains are stitched.

Not run
-------

No clock tree, routing, extraction, fast corner or power analysis was run.
The chains are not stitched. Every figure above is an estimate before the
clock tree.
