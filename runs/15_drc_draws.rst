DRC on three more window draws
==============================

The drc check runs the flow's KLayout deck on 68 of the die's 338 windows of 10 µm, drawn by a
seed. On the final GDS of run 13 three other draws ran side by side, each at one job and with its
own folder, while run 14 went on::

    signoff run signoff/rime_acq.toml --only drc --seed 21 -j 1 --out build/signoff/drc_21
    signoff run signoff/rime_acq.toml --only drc --seed 22 -j 1 --out build/signoff/drc_22
    signoff run signoff/rime_acq.toml --only drc --seed 23 -j 1 --out build/signoff/drc_23

All three passed, each with the GDS held to the database first (``gds/wires``, ``gds/cells``)::

    PASS  drc          3 of 3 items passed, 5386 s     (seed 21)
            note: 27594 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 5172 s     (seed 22)
            note: 26807 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 5033 s     (seed 23)
            note: 28721 markers lie in 17 rules that stock blocks break too, and are not judged

==============  =======  ==========  ============  =====================================
draw            windows  violations  stock marks   rules with stock markers
==============  =======  ==========  ============  =====================================
run 14 default  68       0           28,787        17
seed 21         68       0           27,594        16 (no M5.S.5)
seed 22         68       0           26,807        16 (no M5.S.5)
seed 23         68       0           28,721        17
==============  =======  ==========  ============  =====================================

No marker fell in a rule that the check judges, so there is no class to close. The stock rules
are the same in every draw: LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M1.S.6, M4.S.3, M4.S.4, M4.S.5,
M5.S.5, M8.S.8, M9.S.8, V0.S.1, V1.S.4 and the AUX.2 via rules from V2 to V7.

The command does not list which windows it drew. Their places were read back from the window
GDS files it wrote, by the centre of each file's cell layers, which gave 64, 66, 66 and 65
distinct windows for the four draws and 137 distinct windows of the 338 for all four together.
That reading merges windows whose cell shapes have the same centre, so the counts are lower
bounds. Two draws shared 25 to 34 windows, and up to about 200 of the die's windows were checked
by none of the draws.
