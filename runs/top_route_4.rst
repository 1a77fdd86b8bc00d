Top route 4: signed off
=======================

Route 4 rebuilt the top from placement with commit f16cbc1, which holds a port
net with ``set_dont_touch`` only when its one load is the buffer that
``buffer_ports`` inserted. ``test_rst_n`` keeps its port buffer as its only
load, and ``test_mode`` and ``scan_en`` stay free for repair. The flow's final
report read setup +143.2 ps at SS and hold +9.3 ps at FF.

A run of the electrical check alone (four jobs, 20 minutes) passed first, and
the whole sign-off run (eight jobs, 89 minutes, against the tile route 2 GDS and
views, with ``--record``) then ended::

    PASS  lock, size, structure, design, equiv, rtl, bench, gatesim, coverage,
          placement, mutants, grid, crossings, lvs, electrical, parasitics,
          slack, corners, clocks, constrained, sdc, exceptions, power, macros,
          ir, routing, drc, levels, goals
    figures: setup_slack_ns=0.14709 hold_slack_ns=0.007286 power_mw=47.074
             cell_area_um2=2151.3 die_area_um2=1.6193e+05 synth_cells=6493
    SIGNOFF PASS swd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================================  ============  ============
Top, sign-off figures                       route 2       route 4
==========================================  ============  ============
setup, func, SS (ps)                        +175.7        +147.1
hold, worst corner (ps)                     +7.5          +7.3
static IR drop, VDD / VSS                   1.10 / 0.92 % 0.997 / 0.989 %
power at the workload, TT (mW)              47.0          47.1
cell area, own cells (um2)                  2,072         2,151
port buffers                                test_rst_n    all
                                            missing
==========================================  ============  ============

The worst setup path now runs from cl_valid to the arrival unit's slot
enables (+147.1 ps); the worst hold is in the fabric domain, +25.1 ps at SS
(ahb_hrdata[0] into a scan input). The power and IR figures rest on the
typical-only SRAM view and are estimates. The DRC check ran on a drawn subset
of the die's windows, as the command does at this size.
