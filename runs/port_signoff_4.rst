Partition sign-off on the MAC ready budget
==========================================

The partition was laid out again from the clock tree stage on, with ``mac_tready`` at -60 to 500 ps (the plan's
partition budgets, and ``runs/top_mac_window.rst`` for the cause); synthesis kept the frozen netlist (28,854 cells,
byte for byte that of revision A). One whole sign-off run with ``--record`` (commit 5b80fa8 with the layout of that
tree, 4 cores)::

    PASS  slack        36 of 36 items passed, 390 s
    PASS  clocks       10 of 10 items passed, 1046 s
    PASS  sdc          20 of 20 items passed, 1046 s
    PASS  drc          3 of 3 items passed, 1529 s
    PASS  mutants      2 of 2 items passed, 1594 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS egr_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... period_ns=0.8888 setup_slack_ns=0.016571 hold_slack_ns=0.011761 ...

Setup at SS fell from +46.7 to +16.6 ps, since the 500 ps budget on ``mac_tready`` now binds the transmit event
counters behind their new hold buffers; hold at FF is +11.8 ps (+13.6 before). Cell area grew by 4.8 um2.

An earlier run of the same layout flow on a netlist synthesized against the new budget (28,644 cells) also passed
(setup +17.0 ps, hold +12.1 ps), but revision B's ECO script did not find revision A's gates in that netlist, so it
was not kept.
