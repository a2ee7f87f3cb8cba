.. ============================================================================
.. pin_order.rst : transport engine pin order at the block edge
.. ============================================================================

=========================================
Hoolock-PSE path selector: pin order
=========================================

1. North edge
=============

The three wide interfaces face the transport engine on the north edge, in the
engine's order from west to east. Each bus runs from its least significant bit,
with its valid and ready at the west end of its group. The order below is the
content of ``constraints/pin_order.csv``, which the pin placement script reads
and the floorplan check compares with the placed block.

=====  ================  ========  ======
Group  Pins, west first  Count     Layer
=====  ================  ========  ======
1      desc_valid        1         M5
1      desc_ready        1         M5
1      desc_data[0:95]   96        M5
2      fb_valid          1         M5
2      fb_ready          1         M5
2      fb_data[0:63]     64        M5
3      sel_valid         1         M5
3      sel_ready         1         M5
3      sel_data[0:159]   160       M5
=====  ================  ========  ======

The north edge carries 326 pins, spread evenly.

2. Other edges
==============

The remaining pins are placed as given below, each list in order along its
edge (west and east from south to north, south from west to east).

=====  ===============================================================  ======
Edge   Pins                                                             Layer
=====  ===============================================================  ======
West   ring_in_valid, ring_in_data[0:7], ring_rst_n, ring_clk           M4
East   ring_out_valid, ring_out_data[0:7]                               M4
South  scan_in[0:8], scan_en, core_clk, core_rst_n, scan_out[0:8]       M5
=====  ===============================================================  ======

The south pins lie in the bank-pair channel nearest the middle of the edge.
The ring clock and reset enter on the west edge with the ring symbols, because
the ring logic sits there.
