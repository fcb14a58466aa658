rtl-freeze: RTL freeze and the measured outline
===============================================

The RTL is frozen at the state of commit 096e22e (the last change to ``rtl/`` is in commit a955e8f). From here on
an RTL change needs a reason from a report, a review finding or a failing test, and coverage runs in CI.

The outline is the one that the floorplan stage of ``make signoff`` gave for this RTL at 52% target utilization
(clean checkout of commit 607a510, ``build/mwt/reports/floorplan_size.txt`` and the floorplan database)::

    standard cells        61992      8430.9 um2
    macros                   20     14044.8 um2
    target utilization       52 %
    area needed                    43222.6 um2
    core                208.224 x  209.520 um = 43627.1 um2
    utilization            51.5 %

=================  ======================  ==============
Figure             Width x height (um)     Area (um2)
=================  ======================  ==============
Die                212.544 x 213.840       45,450.4
Core               208.224 x 209.520       43,627.1
Core margin        2.160 on every side
=================  ======================  ==============

The core's aspect ratio is 0.994. These figures are for the limits file, to which the outline is added at the freeze.

The bench on the frozen RTL, from ``signoff run signoff/mwt.toml --only design,bench,mutants,coverage``:

==========================  ==================  ===========
Figure                      Result              Bar
==========================  ==================  ===========
Bench runs                  12 of 12 pass       all
Line coverage               99.9%               90%
Branch coverage             99.6%               90%
Mutants, all modules        28 of 30            26
Mutants, control logic      19 of 20            14
``parents_per_kcycle``      332                 250
==========================  ==================  ===========

Two points are not reached and stand uncovered without an exclusion: the age counter's saturation
(``mwt_owt``), which needs 2^20 cycles without a reclaim, and the scanner's ``default`` state arm, which no input
reaches. The three surviving mutants are a clock-gate clock inverted on one scoreboard entry (it writes half a cycle
earlier with the same result), a held write released one cycle later (a latency change that no output bound
catches outside the uncontended case), and a write response that differs only when a core reset meets the
acknowledgement in one cycle, where the interface manual allows either response.
