.. -----------------------------------------------------------------------------
.. 03_early_constraints.rst  Early sign-off of the constraints
.. -----------------------------------------------------------------------------

=========================================
Run 03: early sign-off of the constraints
=========================================

The early sign-off run on the placed DEF passed lock, exceptions, constrained
and placement, and failed sdc. The first form of the constraints gave the scan
ports delays in functional mode and the functional ports delays in shift mode,
where the locked limits give neither a budget::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
    fail input_delay/shift: ant_tdata[0], ant_tdata[100], ant_tdata[101] and 261 more: no [[timing.port]] gives input_ns
    fail driver/func: cfg_clk, cfg_rst_n, core_clk and 18 more: driven by sky130_fd_sc_hd__buf_2, and no [[timing.port]] gives its driver

The constraints now hold ``scan_in`` by case analysis in functional mode, where
``scan_en`` deselects every chain input, and bound ``scan_out`` by one core_clk
period with hold left out. In shift mode the functional ports are bounded the
same way. A false path in their place left the chain heads as unconstrained
endpoints, which the flow's own check stopped at.

Drivers and loads remain: every switching input needs a driver and every output
a load, and the check takes them only from a ``[[timing.port]]`` entry of the
mode. The locked limits have none for the clocks and resets in either mode, for
the scan ports in functional mode, or for the functional ports in shift mode. A
trial configuration beside the sign-off configuration added such entries (driver
``sky130_fd_sc_hd__buf_2``, load 20 fF, no delays) and the same run then passed.

=============  ======================  ======================
Check          Before                  Trial entries added
=============  ======================  ======================
lock           PASS                    PASS
exceptions     PASS, 3 items           PASS, 3 items
sdc            FAIL, 19 of 23          PASS, 23 of 23
constrained    PASS, 19 items          PASS, 19 items
placement      PASS                    PASS
=============  ======================  ======================

The early run takes about 7 minutes on this block. The sign-off configuration
itself still lacks the entries, so ``make early`` fails until they are added.
