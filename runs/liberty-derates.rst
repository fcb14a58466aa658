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
