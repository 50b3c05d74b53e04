.. ----------------------------------------------------------------------
.. 04_first_signoff.rst    First routed design and whole sign-off run
.. ----------------------------------------------------------------------

=====================================
Run 04: first routed sign-off run
=====================================

A placement of an earlier synthesis (before the event counters were split)
was taken through the clock trees,
global and detailed routing, fill and GDS, and the whole sign-off run was
made in both modes at SS, TT and FF. The routed design had no global-route
overflow and no router violation. Sign-off failed on the items in the
following table.

=======================  ==========================================================  =====================================================
Item                     Report line                                                 Cause
=======================  ==========================================================  =====================================================
slack hold/shift/SS      -0.13202 ns, u_regs.request to u_request_sync.first_q/D      shift mode timed the APB/core crossings for hold
electrical slew          u_mesh.east_stage_q[101]/SE 0.3927 ns (at most 0.32)        scan_en constant under case analysis, never repaired
electrical port_buffers  53 ports meet logic with no buffer or pad between            no buffer placed between port and logic
ir drop/VDD              3.1243 % (at most 3), 21.9 mV at (236.547, 122.85)          about 60 mesh clock leaf buffers stacked at the fence ends
rtl registers            21 of 9038 registers' next states differ from the RTL        the netlist predated the split counters
crossings reset          core_rst_n reaches u_ingress...u_slot_gate.u_cell.ENA        the reset bypass mux was built with a consensus term
=======================  ==========================================================  =====================================================

Fixes that followed. The shift constraints got the same crossing bounds as
the functional ones, with both resets asynchronous in that mode too. The
scan enable is released from case analysis while its tree is repaired.
Every port gets a buffer, and the wire from the port to it is kept from
later repair. Mesh clock leaf buffers whose loads all lie in one fence are
placed inside that fence. The reset bypass select is built from an
instantiated AND-OR cell and inverter. The design was synthesized again
from the RTL of the freeze.

The figures of the three routed runs are given in the following table
(sign-off figures, SS unless stated).

==============================  ==================  ==================  ==================
Figure                          Run 04              Run 05              Run 06
==============================  ==================  ==================  ==================
Netlist                         earlier synthesis   earlier synthesis   frozen RTL
Failed items                    6                   4                   2 (configuration)
Setup, func                     +120.4 ps           +120.7 ps           +140.8 ps
Hold, func FF                   +4.2 ps             +4.7 ps             +4.0 ps
Hold, shift SS                  -132.0 ps           +15.9 ps            +17.3 ps
Clock skew / port skew          22.1 / 12.2 ps      28.1 / 19.9 ps      19.2 / 14.0 ps
Clock slew at TT (limit 60)     32.3 ps             28.7 ps             31.0 ps
IR drop VDD (limit 3 %)         3.12 %              1.55 %              1.38 %
Ports without a buffer          53                  1                   0
Placed standard cells           41,197              42,876              43,417
Router violations, DRC, LVS     0, 0, pass          0, 0, pass          0, 0, pass
Power on the workload (TT)      82.9 mW             83.0 mW             83.9 mW
==============================  ==================  ==================  ==================

Run 05 lost one port buffer (s_pil_tvalid) to setup repair, which led to
the protected port wires. Run 06 failed only on a shift-mode crossing entry
that matched nothing, because sign-off searches no crossing in shift mode,
and on the missing run record. Both were settled in the configuration.

Weaknesses seen and not yet removed. Hold repair adds 7,082 buffers (16% of
standard cells): 3,817 on paths from ports, whose minimum input delay of 0
counts from the mean clock arrival, 3,301 on scan hops between clock-gated
branches, and 811 on internal paths. None sits on an SRAM input, because the
macros are clocked 44.5 to 59.9 ps ahead of the mean register. A tighter skew
bound on the tree made it worse (8,133 buffers, hold not met). The delay
cells that the platform bars were not tried.
