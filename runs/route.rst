=======================
First routing
=======================

``make route`` at commit 9122428 (the decode-path change of 5dd5b6c
included): synthesis, placement and the clock tree as before, then
``flow/route.tcl``. Global routing ran five rounds with congestion allowed::

    met1            152292        201411          132.25%             9 /  2 / 71555
    met2            172464        206746          119.88%             2 /  9 / 61319
    met3            191147        191730          100.31%             8 /  2 / 41469
    met4            118630         94342           79.53%             1 /  6 / 23492
    Total           634533        694229          109.41%            20 / 19 / 197835

The clock tree and its 4,500 hold buffers raised the overflow from 123,302 at
placement to 197,835. On global-route parasitics the worst slacks were::

    worst slack max -4.85
    worst slack min -0.79

``check_antennas`` found 1,102 nets and 1,412 pins over the ratio, since
diode insertion is left out (its legalization failed in full rows, DPL-0036).

The detailed router was given three iterations, to see every class of
violation rather than to close::

    [INFO DRT-0199]   Number of violations = 1030171.
