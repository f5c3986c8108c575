Integration notes
=================

The block is delivered as a hard macro with its GDS, LEF abstract, Liberty views at the slow, typical and fast corners, netlist, SPEF for each corner and the functional constraints. ``make views`` writes them to ``build/ifc/views/``. Everything at the ports is specified in the Interface document.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, 4.0 um wide at a pitch of 50.4 um over the whole core, alternating VDD and VSS. The block draws nothing on TopMetal2, which belongs to the chip. The chip must run horizontal TopMetal2 straps over the block at a pitch of 100 um or less and join them to every TopMetal1 strap that they cross. TopMetal2 lines wider than 5 um that run side by side for more than 50 um must keep 5 um apart (the kit's rule TM2.bR), power straps included.

The specification allows a static drop of 3% per rail for the whole path from the chip's supply to the cells. The block's share is measured from its TopMetal1 pins, and the chip's grid must stay within the remainder.

Clocks and resets
-----------------

``clk_core`` and ``clk_ring`` are driven from the chip's clock trees with no phase relation between them. Each reset is asynchronous and active low, and must be held for at least four cycles of its own clock. The block's internal reset ends two clock cycles after a reset pin rises. In scan test, ``test_mode`` is held at 1, ``clk_core`` clocks both domains, and the tester holds ``clk_ring`` low and both reset pins static while it shifts.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's registers. The Liberty views carry the block's clock insertion, so the chip's tree balances the block's registers with its own. The aggregation bus enters on the east edge and leaves on the west on Metal5 pins at the same heights, so that the neighbouring channels abut without crossing wires.

Operation
---------

After power-up the host must write every threshold before it sets ``CONTROL.ENABLE``, because the threshold memory holds no defined data. A sink on the egress stream must discard a packet whose header size disagrees with the bytes kept up to ``egress_tlast``, and ignore a packet with no byte kept. The block sends such an empty beat after every core reset to end a packet that the reset cut.
