Logic checks on the placed database
===================================

The sign-off command's logic and gate-level checks were run on the placed database of run 03
(``-D stage=place``) before routing, so that faults of the netlist show before the long stages.

=========  ===========================================================================
check      result
=========  ===========================================================================
size       pass: 46,974 of the 100,000 cells that the limits allow (buffers and ties aside)
structure  pass: no latch, loop, constant output, unread input or badly driven net
crossings  first run failed: 170 crossings had no entry, because the entries named the RTL's
           registers and the netlist names them after their output nets
           (``ring_code_init[9]_reg``, ``u_cdc.command_ack_reg``); with the netlist's names
           all 7 items pass
gatesim    pass: 18 items, every bench run on the synthesized and the placed netlist from three
           random starts and from all ones, 582 s
equiv      pass: 6 items, 61 s, compared with scan_en = 0 and test_mode = 0
rtl        pass: 7 items, 460 s; 7 of 30,002 compare points (bits of the broadcast's sample
           registers) rest on 20,000 random cycles rather than a proof
=========  ===========================================================================

These are not the sign-off of the routed design: the whole run repeats them on the final
database.
