002 Spine heights from the copies' areas
========================================

The first floorplan of the real netlist split the height between rows A and
D evenly, 540 um to the south spine and 544 um to the north spine, with
30 um bank strips and 24 um channels, and gave each copy the same band
height in both spines. The macro step reported::

    [INFO FLW-0930] region copy0: 19747 cells, 256460 um2 of cells in 427611 um2, 60.0%

That average hides the split. A copy's front end (queue, encoder,
scheduler, south decoder and their voters) is 204,600 um2 after scan
replacement, while its north decoder is 51,900 um2, so the south bands sat
at 74% and the north bands at 34%.

The north spine is now sized from the north decoders' area, read from the
netlist in the macro hook, at the region density of 0.5 over the width of
the bank column. The south spine takes the rest, and the bank strips shrank
to 20 um, since a bank's voters and clock gate take 7,800 um2 along a
1061 um macro row.

.. list-table::
   :header-rows: 1

   * - floorplan
     - south spine (um)
     - north spine (um)
     - south band (um2)
     - north band (um2)
     - region use
   * - even spines
     - 540.5
     - 544.3
     - 275,168
     - 152,443
     - 60.0% (74% south, 34% north)
   * - north spine from area
     - 695.5
     - 389.3
     - 376,546
     - 100,291
     - 53.1% south, 53.0% north

The bands of different copies are 30.24 um apart, 24 um of channel rounded
out to whole rows.
