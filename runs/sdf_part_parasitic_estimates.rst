Partition layout: estimates against extraction
==============================================

The first routed ``sdf_part`` read 0.73 ns of hold violation into the SRAM data pins at the slow corner,
with 137 failing ends. The stage report had extracted the routed wires but never handed the result to the
timer, so that reading had no wire load at all. The report now writes the extraction to SPEF and reads it
back, as the flow's final report does.

Comparing the readings on one database showed a second fault. With the platform's layer values alone, the
estimate at global route put the SRAM clock pins 10 % later than extraction does, and after some of their
read registers. We now let the place-and-route steps estimate with the kit's extraction rules, through a
parasitics hook of the router in ``tools/``, and the estimate comes within 2 % of extraction.

===================================  ===================  ======================  =============
Block 0 flood map, slow corner       Platform estimate    Estimate by the rules   Extracted
===================================  ===================  ======================  =============
SRAM clock pin                       3.008 ns             2.772 ns                2.738 ns
Read registers                       2.944 to 3.071 ns    2.792 to 2.845 ns       2.741 to 2.804 ns
``core_clk_slot[0]`` chain           0.581 ns             0.705 ns                0.634 ns
===================================  ===================  ======================  =============

The estimate columns read the same global-route database. With the rules in force throughout, the routed
partition reads +0.274 ns of setup slack at the slow corner and +0.068 ns of hold slack at the fast corner.
