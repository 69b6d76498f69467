Clock tree and hold trial on the placed partition
=================================================

The outline allows for the clock tree and the hold buffers that come after placement, among them those at the
552 macro inputs. To measure them, the placed database of commit cc2a43e (run ``port-05-ci-flow``) was given a
clock tree and hold repair at the FF corner in a session of its own, outside the flow, and nothing was kept. The tree
was built from BUFx4, BUFx8 and BUFx12f cells with clock wires estimated on M5. The constraints were read again once
the tree was built, so that the port delays count from the mean clock arrival, as the sign-off does.

The first try left out that second reading, so the input delays stayed against the ideal clock while the registers
had about 217 ps of latency. Hold repair then stopped at its buffer limit after 6,948 buffers with -55.8 ps left, all
of it at the link input registers. With the constraints read again::

    worst slack min -46.01
    u_link_rx.r_data[112]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  219.51  173.49  -46.01 (VIOLATED)
    [INFO RSZ-0046] Found 520 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2243 hold buffers.
    worst slack min 3.69

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
     - After tree and hold repair
   * - Instances, taps and macros included
     - 34,030
     - 37,001 (728 clock buffers, 2,243 hold buffers)
   * - Utilization
     - 51.8%
     - 53.2%
   * - Hold WNS at FF
     - -46.0 ps
     - +3.7 ps

The tree and hold repair took 375 um2, and with about 5% growth to routing the partition ends near 55%, as the
plan's partition floorplan allows for. Only FF was repaired, with one corner
loaded, the tree was not balanced against the macros' clock pins, and no setup repair followed, so the partition's
own clock tree stage must repeat this at both corners.
