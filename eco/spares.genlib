# Spare gate kinds of the layout for ABC, every gate at unit area so that mapping counts gates.
# Names are the kinds in the spare cells' instance names; the buffer costs more, so that it is
# used only where a signal must be carried unchanged.
GATE zero 0 Y=CONST0;
GATE one 0 Y=CONST1;
GATE inv 1 Y=!A; PIN * INV 1 999 1 0 1 0
GATE buf 3 Y=A; PIN * NONINV 1 999 1 0 1 0
GATE nand2 1 Y=!(A*B); PIN * INV 1 999 1 0 1 0
GATE nor2 1 Y=!(A+B); PIN * INV 1 999 1 0 1 0
GATE aoi21 1 Y=!(A1*A2+B); PIN * INV 1 999 1 0 1 0
GATE aoi22 1 Y=!(A1*A2+B1*B2); PIN * INV 1 999 1 0 1 0
GATE oai21 1 Y=!((A1+A2)*B); PIN * INV 1 999 1 0 1 0
GATE oai22 1 Y=!((A1+A2)*(B1+B2)); PIN * INV 1 999 1 0 1 0
GATE xor2 1 Y=A*!B+!A*B; PIN * UNKNOWN 1 999 1 0 1 0
GATE xnor2 1 Y=A*B+!A*!B; PIN * UNKNOWN 1 999 1 0 1 0
GATE mux 1 Y=A1*A2+B1*B2; PIN * NONINV 1 999 1 0 1 0
