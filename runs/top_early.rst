Top early sign-off
==================

``make top-early`` runs ``signoff run signoff/egr_top.toml --early`` on the placed top's DEF, with the partition's views
that the layout used given by ``-D port_views``: the stand-in first, the partition's own once they existed. It judges the constraints of both modes at SS, TT and FF and the taps.

The first run failed in ``sdc`` on four items:

::

    fail input_delay/func: presetn: no [[timing.port]] gives input_ns (the SDC has [0, 0] ns as written at SS)
    fail driver/func: clk, pclk, presetn and 53 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail load/func: scan_out[0], scan_out[10], scan_out[11] and 49 more: no [[timing.port]] gives load_ff (the SDC has 10)
    fail input_delay/shift: presetn: [0, 0] ns as written at SS (min at most 0, max at least 4)

The locked limits give budgets in ``func`` only to the link, MAC and APB ports, so the clocks, resets and scan ports
had a driver and a load in the constraints but none in the limits. The configuration now gives them one entry in
``func``, with the same driver and load and no budget. ``presetn`` had a zero input delay and a bound only on its paths
into registers, so in ``func`` it counted as a port with a budget. Both resets are now bounded on all their paths in
``func``, where they reach only their synchronizers. In ``shift`` the synchronizers pass the resets straight through,
so there they are tester inputs with 40% of the period like every other port, and the crossing bounds of that mode run
between the two clocks' registers only, so that a reset reaching the other clock's synchronizer is timed as an input.

The run after these changes, and again on the placed top of 824ebd5 with the partition's own views:

::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    SIGNOFF PARTIAL egr_top (not signed off): 5 passed

``make top-bumps`` holds the ``[power]`` table of the configuration to the supply points that the floorplan's M9 straps
give. A copy of the configuration with one point moved by 0.1 um was seen to fail it.

Not run: everything but the early checks. The crossings entries, the spare groups' allowance and the bump points are
first judged by a whole run.
