liberty-derates: the timing models against the flat block
=========================================================

The port timing of the views of release-1.0 shows the Liberty models reading more slack than the flat block at every
data port, 13 to 50 ps. This run looked for the cause on one port of each budget class. It made no new layout and
wrote no view into the release. It read the views, the final netlist and the SPEF of release-1.0, copied into
``/var/cache/mwt-h-cross``, and every output is there (``liberty/``).

Sessions
--------

- Flat block (``sta``, one corner a session, SS and FF): ``views/mwt.v`` with that corner's SPEF and the SDC view
  ``views/mwt_func.sdc``. Each port's worst setup and hold slack was taken four times: as read, with the clock
  uncertainty set to zero, with both set to zero and every derate at 1.0, and with the derates alone at 1.0. The
  clock arrival at the two reference pins of the port delays was taken with and without the derates.
- Model (``sta``, SS and FF): ``views/mwt_ss.lib`` or ``mwt_ff.lib`` under the one-instance top that
  ``views_check.tcl`` writes, with the model SDC of ``make views`` (port delays moved by the reference pin's latency,
  derates and inner objects left out). Each port was timed as read and with the clock uncertainty at zero.
- Model writing (``openroad``, SS and FF): the ``lib`` step of ``views.tcl`` on ``6_final.odb`` and its SPEF, with
  the model SDC of release-1.0 minus its 14 ``set_timing_derate`` lines.

Clock uncertainty is not the cause
----------------------------------

The model SDC keeps ``set_clock_uncertainty``, so the model session applies the same 35 ps and 8 ps as the flat
block. Setting it to zero in both moved every slack by exactly that amount, and the difference between model and flat
block did not change at any port (column "Without uncertainty" below).

The derates are missing from the arcs
-------------------------------------

``write_timing_model`` ignores ``set_timing_derate``. The models written without the derates are identical, line by
line, to those of release-1.0, which were written with the derates in force. For ``wr_desc[117]`` at SS the flat block
has 167.2 ps of late data path, an early capture clock of 380.0 ps and a setup time of 17.1 ps, which would make a
setup arc of -195.7 ps. The model's arc is -217.2 ps, which is the same path without derates (159.2 ps of data and
393.3 ps of clock, the port's driver left out)::

    flat   1176.47  clock clk (rise edge)      1556.44  u_ingress.arrival[21]/CLK   -17.05  library setup time
    model  1176.47  clock clk (rise edge)         6.68  clk (in)                    217.21  library setup time

The derate effect inside the block is the slack that the flat block gains when its derates are set to 1.0, less
the move of the port delay with its reference pin's latency, which the model SDC already takes from the flat block.
At every input it matches the model's excess within 2.2 ps. At the outputs it explains 29 to 35 ps of the setup
excess at SS and 28 to 32 ps of the hold excess, and leaves the rest (below).

All figures are in ps, the worst slack of the port's paths. A difference is model minus flat block. "No uncertainty"
is the setup difference with the uncertainty at zero in both sessions. The hold one equals the hold difference at
every port. "Derates" is the slack that the flat block gains inside the block when its derates are set to 1.0.

======  =====================  ======  ===========  ======  ==========  ==============  =======  ==========  =====  ==========  =======
Corner  Port                   Budget  Setup, flat  Model   Difference  No uncertainty  Derates  Hold, flat  Model  Difference  Derates
======  =====================  ======  ===========  ======  ==========  ==============  =======  ==========  =====  ==========  =======
SS      ``wr_desc[117]``       765     112.3        140.7   28.4        28.4            28.1     98.9        127.3  28.4        27.5
SS      ``rdesc0_data[125]``   530     460.0        494.9   34.9        34.9            29.0     122.5       166.5  44.0        27.8
SS      ``rack0_data[5]``      470     407.6        436.1   28.5        28.5            28.4     70.2        99.7   29.5        28.2
SS      ``cpl_data[34]``       470     516.3        551.8   35.5        35.5            29.2     128.5       169.2  40.7        28.2
SS      ``rsy_copy_data[18]``  590     274.5        315.3   40.8        40.8            35.0     207.4       284.2  76.8        32.3
SS      ``s_axi_wdata[1]``     1,180   882.1        913.6   31.5        31.5            29.9     89.2        117.5  28.3        29.5
SS      ``s_axi_rdata[13]``    1,180   934.5        970.1   35.6        35.6            31.6     171.5       213.6  42.1        30.7
SS      ``scan_in[2]``         590     241.4        273.7   32.3        32.3            30.1     136.8       167.4  30.6        30.7
FF      ``wr_desc[117]``       765     243.7        260.1   16.4        16.4            15.9     35.0        51.1   16.1        16.3
FF      ``rdesc0_data[125]``   530     538.7        557.9   19.2        19.2            16.7     54.3        79.0   24.7        16.1
FF      ``rack0_data[5]``      470     535.7        552.7   17.0        17.0            16.4     21.9        38.7   16.8        16.9
FF      ``cpl_data[34]``       470     593.4        613.1   19.7        19.7            16.9     60.7        84.1   23.4        16.5
FF      ``rsy_copy_data[18]``  590     403.5        426.1   22.6        22.6            20.3     106.8       149.3  42.5        18.9
FF      ``s_axi_wdata[1]``     1,180   1010.8       1028.1  17.3        17.3            16.6     31.4        47.7   16.3        17.0
FF      ``s_axi_rdata[13]``    1,180   1037.4       1057.3  19.9        19.9            17.8     81.1        103.8  22.7        17.5
FF      ``scan_in[2]``         590     348.1        368.0   19.9        19.9            19.3     92.8        112.0  19.2        19.1
======  =====================  ======  ===========  ======  ==========  ==============  =======  ==========  =====  ==========  =======

What was not done
-----------------

The models were not rewritten with the derates, because ``write_timing_model`` gives the same arcs with and without
them, and no port comparison with corrected models exists. A setup or hold arc could take the derate effect of its
port from the flat block after writing, but a clock-to-output arc is one table for early and late paths alike and
cannot carry both. The views of release 1.1 therefore keep the release-1.0 behaviour, and the integration notes
still state that the models read more slack than the flat block.

At the outputs 2 to 6 ps of setup and 5 to 45 ps of hold remain after the derates, largest on
``rsy_copy_data[18]`` (44.5 ps of hold at SS, 23.6 ps at FF). The model's clock-to-output arc at SS gives an arrival of
573.8 ps at ``rdesc0_data[125]`` for hold, against 529.7 ps early in the flat block and 609.3 ps late. The residual
may come from the model keeping one delay for the early and the late paths to a port, which would be largest where the
paths to a port differ most, but that was not checked. The two reset inputs, whose bound is a ``set_max_delay`` that
ignores clock latency, were not part of this run.

Models with the derate effect
-----------------------------

``write_timing_model`` in the OpenROAD build of the machine (OpenSTA 3.1.0) takes only ``-scene``, ``-library_name``
and ``-cell_name``, and no other command was found that writes derated arcs. The arcs are therefore corrected after
writing, from flat timing of the same corner.

The ``derate`` step of ``views_ports.tcl`` reads the final netlist with the corner's SPEF and the SDC view, in which
each port delay is moved by its reference pin's latency exactly as in the model SDC, while the derates and the
commands on inner objects are kept. Timed as read, every port must give the slack of the flat step within 0.5 ps,
which it did at both corners. The step then removes every derate (``unset_timing_derate``) and times again. The slack
that a port gains is its offset, one for setup and one for hold. ``views_derate.py`` adds the offsets to every entry
of the arc's tables in the model that ``write_timing_model`` wrote, as follows:

- input setup (and recovery) constraint: plus the setup offset, in both models;
- input hold (and removal) constraint: plus the hold offset, in both models;
- clock-to-output delay (``cell_rise``, ``cell_fall``): plus the setup offset in the SS model, minus the hold offset in
  the FF model.

The output transitions and the clock-tree-path arcs of the clock pins are left as written. The script stops on a
port with an arc but no offset, on an arc type it has no rule for and on a table it cannot parse, and it names itself
in the library's ``comment`` attribute. The SS model then times input setup and hold and output setup at the slow
corner, and the FF model input setup and hold and output hold at the fast corner. A clock-to-output arc has one table
for the early and the late paths, so output hold read from the SS model and output setup read from the FF model
become more optimistic by the offset (below, "given up").

This was run by hand in ``/var/cache/mwt-h-libderate`` on copies of the final files and views of release-1.0. The
flat and source tables of the port timing were those of release-1.0 (the flat step is unchanged, the source step
reads the source SDC, which now carries the clk/axi_clk uncertainty), and the SDC view was not rewritten. The
``lib`` step gave models identical to those of release-1.0. The ``derate`` step took 255 s at SS and 260 s at FF with
2 threads and 1.0 GB. Both corrected models passed the read-back check (``lib``), and ``views/port_timing.txt`` was
written from the model sessions with and without the offsets.

The offsets are 22.3 to 35.0 ps (setup) and 24.0 to 32.4 ps (hold) at SS, and 12.7 to 21.2 ps and 14.3 to 20.5 ps at
FF, except the two reset inputs (0.7 to 1.5 ps, a ``set_max_delay`` path to the synchronizers). The table gives model
minus flat block per port in ps, before and after the offsets.

======  =====================  ======  ============  ======  =====  ===========  ======  =====
Corner  Port                   Dir     Setup offset  Before  After  Hold offset  Before  After
======  =====================  ======  ============  ======  =====  ===========  ======  =====
SS      ``wr_desc[117]``       input   28.1          28.4    0.4    27.5         28.5    1.0
SS      ``rack0_data[5]``      input   28.3          28.5    0.2    28.2         29.5    1.3
SS      ``s_axi_wdata[1]``     input   29.9          31.5    1.6    29.4         28.2    -1.2
SS      ``scan_in[2]``         input   30.0          32.2    2.2    30.7         30.6    -0.1
SS      ``rdesc0_data[125]``   output  29.0          34.9    5.9    27.9         44.1    73.1
SS      ``cpl_data[34]``       output  29.2          35.4    6.3    28.2         40.7    69.9
SS      ``rsy_copy_data[18]``  output  35.0          40.7    5.7    32.4         76.8    111.7
SS      ``s_axi_rdata[13]``    output  31.6          35.7    4.0    30.8         42.1    73.7
SS      ``scan_out[0]``        output  31.4          44.3    12.9   29.9         35.4    66.9
FF      ``wr_desc[117]``       input   15.9          16.4    0.5    16.3         16.1    -0.2
FF      ``rack0_data[5]``      input   16.4          17.0    0.6    16.8         16.8    -0.1
FF      ``s_axi_wdata[1]``     input   16.6          17.3    0.7    16.9         16.3    -0.6
FF      ``scan_in[2]``         input   19.3          19.9    0.7    19.1         19.2    0.2
FF      ``rdesc0_data[125]``   output  16.7          19.1    35.2   16.1         24.6    8.5
FF      ``cpl_data[34]``       output  16.9          19.7    36.2   16.4         23.3    6.9
FF      ``rsy_copy_data[18]``  output  20.3          22.6    41.5   18.9         42.5    23.6
FF      ``s_axi_rdata[13]``    output  17.8          19.9    37.3   17.4         22.7    5.2
FF      ``scan_out[0]``        output  19.5          31.2    50.1   18.9         17.1    -1.7
======  =====================  ======  ============  ======  =====  ===========  ======  =====

Over every port, the reset inputs left out, the differences range as follows (ps, model minus flat block).

======  ================  =====  ============  =============  ========
Corner  Ports             Check  Before        After          Use
======  ================  =====  ============  =============  ========
SS      223 data inputs   setup  21.7 to 36.1  -0.7 to 3.3    timed
SS      223 data inputs   hold   25.3 to 30.6  -3.4 to 2.0    timed
SS      605 data outputs  setup  31.1 to 40.7  3.7 to 7.9     timed
SS      605 data outputs  hold   35.3 to 76.8  62.1 to 111.7  given up
SS      16 ``scan_in``    setup  11.5 to 34.1  -14.4 to 4.3   timed
SS      16 ``scan_in``    hold   25.6 to 39.6  -2.3 to 12.8   timed
SS      16 ``scan_out``   setup  33.3 to 58.5  5.1 to 25.1    timed
SS      16 ``scan_out``   hold   28.7 to 41.2  62.1 to 73.8   given up
FF      223 data inputs   setup  13.3 to 20.8  0.0 to 1.6     timed
FF      223 data inputs   hold   14.3 to 17.2  -1.3 to 0.6    timed
FF      605 data outputs  setup  17.2 to 22.6  31.9 to 41.5   given up
FF      605 data outputs  hold   20.4 to 42.5  4.6 to 24.1    timed
FF      16 ``scan_in``    setup  10.4 to 19.9  -6.8 to 1.1    timed
FF      16 ``scan_in``    hold   15.2 to 25.5  -0.9 to 8.5    timed
FF      16 ``scan_out``   setup  18.6 to 45.5  33.9 to 66.0   given up
FF      16 ``scan_out``   hold   7.7 to 22.5   -12.8 to 7.1   timed
======  ================  =====  ============  =============  ========

What stays open
---------------

At the data inputs the corrected models agree with the flat block within 3.4 ps at both corners. At the outputs the
residual that the derates did not explain is unchanged: 3.7 to 7.9 ps of setup at SS and 4.6 to 24.1 ps of hold at FF,
largest on ``rsy_copy_data``. The scan ports differ most. At ``scan_in[1]`` the model before the offsets was only
11.5 ps above the flat block in setup at SS, so the 25.9 ps offset leaves it 14.4 ps pessimistic, and 12.8 ps
optimistic in hold. ``scan_out`` keeps up to 25.1 ps of setup at SS and up to 12.8 ps of pessimism in hold at FF. The
cause at the scan ports was not traced. The offset of a port is taken from its worst slack and applied to both edges,
every related clock and every load of the output tables. The reset inputs still read about 400 ps (SS) and 250 ps
(FF) more slack in the model, because their bound is a ``set_max_delay`` and not a clock check. The clock-tree-path
arcs of the clock pins carry no derates.

Neither ``make views`` nor ``make views-selftest`` was run as a target, and the views of this run were not put into a
release. ``views_selftest.sh`` was run by hand on this run's views and rejected all 11 bad inputs, among them the four
new ones (a port left out of the offsets, a table value that does not parse, a reference pin latency 5 ps off in the
derate step, and slacks before the offsets with a port left out). The derate step adds two sessions on the flat
netlist to ``make views``, about 9 minutes with 2 threads.
