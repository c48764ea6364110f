004 Pad table and floorplan checks on bad input
===============================================

Both checks were run once on a deliberately wrong input, to show that they
fail where they should.

Pad table against the pad top
-----------------------------

A copy of ``rtl/delgany.sv`` was changed in three places: TX_DATA[3] on a
30 mA pad, SPI_MOSI's pad wired to SPI_SCK, and the keep attribute taken off
one core ground pad. ``tclsh flow/pad_table.tcl check`` on the copy exits
with status 1::

    pad_table: build/flow/delgany_bad.sv does not match the table:
      u_pad_tx_data3 is sg13g2_IOPadOut30mA in the RTL and sg13g2_IOPadOut16mA in the table
      supply pad u_pad_vss_east has no keep attribute
      u_pad_spi_mosi connects 'SPI_SCK' in the RTL and SPI_MOSI in the table

On ``rtl/delgany.sv`` itself it reports that the file matches 76 pads.

Floorplan check
---------------

A copy of the placed database was made in an OpenROAD session that set
``u_core/u_bank2/u_data`` to MX and moved one flip-flop of copy 0 to
(2000, 2000) um, inside the blocked square. ``scripts/check_floorplan.tcl``
on it exits with status 1::

    FAIL instance u_core/u_copy0/u_decode_south/state_q\[299\]$_DFF_PN0_ (sg13g2_sdfrbpq_1) lies in the blocked square
    FAIL u_core/u_bank2/u_data is MX, row of bank 2 is R0
    FAIL bank 2: the check macro is not beside and east of the data macro
    FAIL u_core/u_copy0/u_decode_south/state_q\[299\]$_DFF_PN0_ lies outside the regions of copy0
    check_floorplan: FAIL, 4 faults

The same script passes on the database as placed by the flow. It also
failed, correctly, on an unplaced floorplan database (every copy cell
outside its region) and on the global placement before the hook moved a
repair buffer out of the blocked square.

Not checked yet
---------------

The scan chains are not stitched, so the runs above used
``SCAN_STITCHED=0``: the check then holds full scan (all 6,513 flip-flops
are scan flops) but does not trace the 16 chains or their lengths.

Flow checks
-----------

The procedures in ``flow/checks.tcl`` that stop the flow were run on a copy
of the floorplan database in which one check macro was moved onto another
and had its ``VDD!`` pin disconnected::

      u_core/u_bank1/u_check is PLACED, not fixed
      u_core/u_bank2/u_check overlaps u_core/u_bank1/u_check
    [ERROR FLW-0942] macros: 2 faults
      u_core/u_bank1/u_check/VDD! is unconnected
    [ERROR FLW-0944] supplies: 1 faults

``check_constraints`` on the flow constraints with one line added,
``set_false_path -to [get_pins u_core/no_such_cell/D]``, stopped with::

      [WARNING STA-0363] pin 'u_core/no_such_cell/D' not found.
    [ERROR FLW-0940] constraints: 1 unmatched names, check_setup reports 0 lines

The same check stopped an early floorplan run on a forwarded clock's
own output port, which check_setup lists as an unconstrained endpoint
although no data path can end there. Ports that are the source of a clock
are now left out of that list, and nothing else is.
