Metal-only ECO on spare cells
=============================

A functional change that needs no new register can be made on the final layout in metal alone.
Spare gates that sit unused in the layout (Spare cells, in the specification) are disconnected
from their tie-off and wired to nets that already exist, the changed registers' D pins are moved
to the new logic, and only the nets whose pins changed are routed again. Cells, places and fill
stay as they are, so the base layers do not change. Revision 1 (STATUS.DONE and ID.REVISION) is
the first change made this way. Its scripts and patches run at commit 2df1002 on run 22's layout;
later commits build another layout and leave them out of the build and CI.

The work has three parts: a patch generator that works on netlists only, a layout stage in
OpenROAD that applies the patch to the final database, and two equivalence checks of the result.


Patch generator
---------------

``eco/metal_patch.py`` reads three netlists: the synthesis of the frozen RTL, the synthesis of
the patched RTL (``flow/synth.tcl`` on a patched copy of ``rtl/``), and the netlist written from
the final database. Each is read as a combinational graph between register states, using the
kit's Liberty functions. A register is known by its instance name, and its state and next state
are those of its output pin, so a DFFHQN flop of the synthesis and the SDFH flop that replaced
it in the layout (both with QN only) compare directly. Synthesis numbers a few flops that it adds
after the renaming step, and those numbers can differ between the two syntheses; they are
paired by trying every order and keeping the one under which fewest next states differ.

The changed registers are found in two steps. Random patterns show most of them. ABC's ``cec``
then compares every other next state, output and SRAM input of the two syntheses, and a
counterexample adds every target that differs under it. A change that sits behind a decode of
many bits (an address compare, say) is rarely hit by random patterns and is found this way.

For each changed register the generator looks for a small set of nets in the final netlist on
which the new D value depends, and builds it from those nets in spare gates:

1. The variables are the registers and ports that the new function and the present D net read.
   With at most 22 of them every pattern is simulated, otherwise 65,536 random ones.
2. The divisors are the nets of the final netlist that depend on those variables alone, plus
   the outputs of gates that earlier patches added. A beam search picks the smallest sets of
   divisors that separate every pattern where D must be 1 from every one where it must be 0.
3. The function over each such set, with don't cares where no pattern falls, is mapped by ABC
   onto the spare kinds (``eco/spares.genlib``, every gate at unit area), once as it is and once
   XOR each input, with that input put back by an XOR2 or XNOR2. The second form finds the
   cheap patch where a new term never meets the old value, as in a status bit that read 0.
4. A gate whose function a net of the database already has is dropped for that net, and among
   patches of equal size the one that reads fewest nets outside those routed anyway is kept.
5. ABC proves the patched register against the new synthesis. With random patterns a patch
   can miss a rare case; its counterexample then joins the patterns and the search runs again.

Where the D pin is fed through buffers that drive nothing else (hold buffers, for example), the
input of the first buffer is reconnected instead, so that the delay stays. The output is a list
of gates and connections (``build/eco/done_patch.txt``) and the same as JSON.


Layout stage
------------

``flow/eco_done.tcl`` reads the final database, its parasitics and the patch. Each gate goes to
the nearest free spare of its cell, nearest to the centroid of the pins it connects: the drivers
of the nets it reads and the pins it drives. A first round places the gates on their database
pins alone and a second also on the spares chosen for their neighbours. A spare is free while
every input is on its cluster's tie-off and its output is open. Spares and their tie-off nets
are do-not-touch, so the flag comes off while they are connected and goes back on after.

The incremental route follows the ECO stage. The nets whose pins changed lose their wires (the
tie-off nets of the clusters used and the D nets that the registers leave among them), global
routing draws only those again, and the detailed router keeps every other wire. The clock-tree
rule comes off the nets that are kept, as in the ECO stage, and a stop on DRT-1231 routes that
cell's nets again. Fill is neither removed nor placed again. The stage fails if any cell was
added, moved, flipped, resized or removed, then writes the database, DEF, netlist, SDC and the
extracted SPEF, and reports timing at every corner before and after. ``eco_done.txt`` lists the
spares used (name, kind, cell and place) and the nets routed again.


Checks
------

``make eco-done-check`` compares the patched layout's netlist with the synthesis of the new RTL
twice, with scan_en held at 0 as sign-off compares inserted scan:

* ``eco/metal_check.py`` runs ABC's ``cec`` on both netlists as our reader sees them: the next
  state of every register, every output but scan_out, and every SRAM and clock-gate input.
* ``eco/metal_equiv.tcl`` proves the same with Yosys's own reader (``equiv_make``,
  ``equiv_simple``, ``equiv_induct``). Only ports, register states and the pins of black boxes
  keep their names there, so that no two different nets pair by a name that the netlists
  happen to share.

Both passed on the spares stage's netlist against the frozen synthesis (the Yosys run took 14
minutes and 4.5 GB), and both failed on the same netlist against the new synthesis, each naming
exactly the four changed registers.


Running it
----------

The targets are in ``eco/metal.mk``, which the Makefile includes after ``eco/eco.mk``:

======================  ==============================================================
target                  result
======================  ==============================================================
``eco-done-patch``      ``build/eco/done_patch.txt`` from the final netlist
``eco-done-layout``     ``build/eco_done/rime_acq.{odb,def,v,sdc,spef}``
``eco-done-check``      both equivalence checks on ``build/eco_done/rime_acq.v``
======================  ==============================================================

The router's result depends on its thread count, so the layout stage is pinned at
``ECO_DONE_THREADS`` (4).


Revision 1 on the final database of build c22
---------------------------------------------

``make eco-done-patch`` on the final netlist of build c22 (the release RTL with spares, its ECO
stage finished at 16:05 UTC) found four changed registers and built them from 14 spare gates in
8.6 minutes. The unnamed flops ``_85119_`` and ``_85120_`` of the new synthesis were paired with
``_85045_`` and ``_85046_``, and ABC proved the other 10,988 targets of the two syntheses equal.

===============================  =========  =====  ==================================  =====
register                         variables  nets   gates                               pin
===============================  =========  =====  ==================================  =====
``stat_phase[0]_reg``            86         7      INV, NOR2, AOI21, AOI21, NOR2       D
``u_ring_node.frame_data[1]``    24         4      INV, NOR2, AOI21                    D
``u_ring_node.frame_data[24]``   20         4      NAND2, OAI21                        D
``u_ring_node.frame_data[6]``    24         5      NAND2, XNOR2, OAI21, XOR2           D
===============================  =========  =====  ==================================  =====

The nets column counts the nets each patch reads. Two of frame_data[6]'s are outputs of gates
that the patches of bits 1 and 24 added, so the ring node's three bits share two gates. The layout stage put the gates on spares of three clusters, c12 (three gates of
``stat_phase[0]``), c22 (four) and c23 (seven), and found 35 nets to route again: 18 nets of
the database (the four D nets that the registers leave among them), the three clusters' tie-off
nets and the 14 new nets. That is the bound for the nets routed again by this change.

The routing test (``make eco-done-layout`` at 4 threads) did not finish. Reading the database
and its parasitics and the timing before the change took 36 minutes on the loaded machine, pin
access 15 minutes, and the operating system stopped the router for lack of memory 15 minutes
into its first iteration (60% done, 67 markers so far, 21 GB), while other jobs shared the
machine. So no routed database, timing after the change or wire comparison exists yet. Before
the change the worst paths through the four D pins had 294.5 ps of setup slack at the slow
corner for ``stat_phase[0]`` (8.9 ns and more for the ring clock's bits) and 33.8 to 58.5 ps of
hold slack at the fast one.

The patch was also applied to the final database without routing and the netlist written from
it: ``eco/metal_check.py`` found it equal to the synthesis of the new RTL (10,975 targets, 55 s),
and ``eco/metal_equiv.tcl`` proved all 10,967 points (17 minutes).
