CI run from an empty checkout
=============================

``make ci`` was run in a fresh clone of commit e3854b4, with an empty build folder, an empty ``HOME`` and four threads,
as the CI script runs it. It passed in about 20 minutes. At that commit the clone still carried pending rows for the
bench, coverage and mutants of the partition from the first sign-off run, when the testbench did not build, and the
sign-off command failed those rows because nothing failed under them (``nothing fails under the pending row
egr_port:bench:run: remove the row``). Those rows were taken out of the clone for the run, and the partition's pending
list has since been emptied in the project by its whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - Partition: lock, design, bench, coverage, mutants
     - PARTIAL, every check run passes
     - about 7 min
   * - Top: lock, design, bench, coverage, mutants
     - PARTIAL, every check run passes
     - about 13 min, 683 s of it mutants
   * - Four-state reset check of the top's RTL
     - 26 control outputs known after reset, 64 credits back on every port
     - 1 s
   * - Partition through global placement, CI checks, floorplan and SLVT checks, equivalence, early check
     - pass
     - a few minutes
   * - Top early check on its synthesized netlist, stand-in partition views
     - PARTIAL, lock, exceptions, constrained and sdc pass
     - under 1 min

Mutants
-------

Both levels caught enough mutants to pass (the partition's whole sign-off run gives 96.7%), but eight survived, and
each needs a better test. They are listed here as they were printed::

    egr_top  survivor 2 (all): rtl/egr_reg_block.sv:75: u_regs.u_bus_gate.enable stuck at 1
    egr_top  survivor 4 (all): rtl/egr_port_regs.sv:232: u_port7.u_port_regs.g_counter[3].high[7] stuck at 0
    egr_top  survivor 12 (all): rtl/egr_beat_fifo.sv:56: u_port0.u_beat_fifo.write_pointer[1] stuck at 0 in 'pointer + pointer_t'(1)'
    egr_top  survivor 18 (all): rtl/egr_apb_cross.sv:63: u_cross.rst_n stuck at 1 in 'if (!rst_n) begin'
    egr_port survivor 14 (all): rtl/egr_port.sv:48: scan_en stuck at 0 in 'scan_en | test_mode'
    egr_port survivor 94 (control): rtl/egr_port_regs.sv:249: u_port_regs.hold_load stuck at 1
    egr_port survivor 98 (control): rtl/egr_port_regs.sv:79: u_port_regs.req_q stuck at 1 in 'req_q & we_q'
    egr_port survivor 108 (control): rtl/egr_bufmgr.sv:208: bit 4 of the reset value of u_bufmgr.frames stuck at 1

The verification notes give what each one breaks at the ports and which of them no run of the bench can reach.
