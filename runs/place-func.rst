place-func: placement with the functional verdict
=================================================

This run placed the RTL of 09:10 with the constraints in their present form. The flow's constraints leave
``scan_en`` free, so that the shift paths from each flop to the next one's SI are timed and get hold repair. An
earlier form timed ``scan_en`` itself at the functional port budget of 590 ps. Its 15,700-pin net then set the
flow's worst slack before the tree (-99.4 ps at detailed placement, TNS -21,215 ps), because ``repair_design``
buffers it for fanout and not for time, and after the tree its paths to the clock gates' test enables, which are
clocked early, missed by 208 ps. ``scan_en`` changes only while the tester holds the clocks between shift and
capture, and sign-off holds it by case analysis in both modes, so the flow now gives its tree the whole period
(input delay 0). No timing exception is needed for it.

The placement stage also times the functional mode as sign-off reads it, with ``scan_en`` held at 0, after writing
the database. A first attempt read the same figure twice, because the flow's constraints left their
``::mwt_scan_en_free`` switch set for the later read. The switch is now cleared after use.

Result (the tool's lines)::

    global placement: slow-corner setup WNS 84.6 ps, TNS 0.0 ps
    repair_design: slow-corner setup WNS 69.8 ps, TNS 0.0 ps
    detailed placement: slow-corner setup WNS 68.8 ps, TNS 0.0 ps
    functional mode: slow-corner setup WNS 68.8 ps, TNS 0.0 ps

The worst path runs from the last flop of scan chain 1 (``u_ingress.arrival[103]``) to ``scan_out[1]``, with 259 ps
in the wire from the chain's output buffer to the pin. The chains end wherever the serpentine ends, so their output
buffers can sit far from the pins. The worst path inside the block is the map unit's skid-buffer enable from
``port_retired[0]`` at +90 ps. The placement verdict is met, against a limit of -59 ps.

=====================  ==========
Figure                 place-func
=====================  ==========
Synthesized cells      62,088
Placed cells           63,703
Flops                  14,228
Clock gates            1,098
Buffers                4,898
Inverters              11,426
Cell area (um2)        9,652
Core (um)              208.2 x 209.5
Utilization            51.5% after synthesis, 55% placed
=====================  ==========

Chains 0 to 14 hold 941 or 942 clk flops each and chain 15 the 101 axi_clk flops. The picture is place-func.png
(macro columns framed, cells coloured by unit, buffers black, pins red).
