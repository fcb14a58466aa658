route-pins: register-file pins off the M4 tracks
================================================

The first detailed route stopped in its first pass, three minutes in. Its global route had no overflow, and after
repair it had +11.3 ps of setup slack at the slow corner and +5.2 ps of hold slack at the fast one::

    [WARNING DRT-0418] Term u_queue0.u_high.u_macro/rdata_out[0] has no pins on routing grid
    [ERROR DRT-0255] Maze Route cannot find path of net u_queue2.u_high.rdata\[19\] in worker of routeBox
      ( 183540 31920 ) ( 187530 35910 ).

The router gave DRT-0418 for all 208 signal pins of four of the six register files (``u_queue0.u_high``,
``u_queue0.u_low``, ``u_queue1.u_low`` and ``u_queue2.u_high``), and then found no path to them. Each pin is a
0.024 um square on M4, whose tracks run at a pitch of 0.048 um. A macro's pins meet the tracks only when its y
origin is a multiple of 0.048 um. The fakeram macros are 42 and 84 um tall, multiples of the pitch, but the register
file is 28 um tall, so every register file stacked directly on another one fell off the grid. The two that met it
(``u_queue1.u_high`` at y = 129.840 um and ``u_queue2.u_low`` at 2.160 um) routed.

The floorplan now rounds each stacked macro's y to the pitch, away from the core edge that its stack starts from.
Stacked register files then stand up to 0.047 um apart, which is too little for a row, so the rule that vertical gaps
are zero or at least 14 um still holds for the rows and their taps.
