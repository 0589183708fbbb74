Run 19: port branch threshold trial
===================================

Run 19 (``65db7fb``) signed off with the port registers 41.8 ps from the mean clock arrival at
SS, 31.7 ps at TT and 27.2 ps at FF in func, against 30 ps in the plan. The earliest five
are the output interface's branch (``clock_port_output``, 5 registers on
``clock_port_buffer_output``, a BUFx24 SLVT). The branch is built at a fixed size and threshold,
while the tree above it changed to BUFx12f with smaller leaves and moved the mean 6.8 ps later.
The output interface was the only port branch in this netlist.

We swapped clock buffers on run 19's final database for cells with the same outline and pins,
with no routing, and timed func at each corner with the sign-off SPEF of run 19.
``runs/19_port_branch_trial.tcl`` takes an arrival as the midpoint of the derated early and
late arrivals and the mean over every register except the macros, which reproduces
sign-off's figures exactly.

Results
-------

Spread is the largest offset of a port register from the mean clock arrival. Slacks are the
worst over the whole design.

.. list-table::
   :header-rows: 1

   * - Corner
     - Run 19 spread (ps)
     - Output branch RVT, spread (ps)
     - Output branch RVT and leaf 22 LVT, spread (ps)
     - Worst setup / hold (ps), run 19 to last trial
   * - SS
     - 41.8
     - 31.1
     - 29.6
     - 5.3 / 33.0, both unchanged
   * - TT
     - 31.7
     - 26.3
     - 24.4
     - 199.5 to 201.6 / 19.3
   * - FF
     - 27.2
     - 24.9
     - 23.6
     - 261.1 to 253.5 / 9.8

The output branch in LVT gave 35.5 ps at SS. In RVT it sits 24 ps before the mean at SS, and the
limit becomes registers on ordinary leaves (``u_formatter.busy`` and ``fmt_done`` on
``clkbuf_leaf_22_core_clk_regs``, 31.1 ps early). That leaf in LVT brings them to 27.3 ps, and
the next ones are ``bist_done`` and ``bist_fail`` on leaf 25 at 29.6 ps. Swapping leaves 4 and
25 to LVT too gave 27.3 ps at SS but cut setup at ``u_input.land_done`` from 18.7 to 5.4 ps, so
it was dropped.

Paths at the two swapped buffers' registers, trial against run 19:

.. list-table::
   :header-rows: 1

   * - Paths
     - SS (ps)
     - FF (ps)
   * - setup, output branch to ``m_axis_tdata``
     - 142.9 to 124.1
     - 261.1 to 253.5
   * - hold at output branch registers
     - 48.7 to 48.9
     - 19.0 to 19.1
   * - setup from leaf 22 (``u_control.sum_low[12]``)
     - 39.8 to 34.8
     - 482.0 to 480.5
   * - hold from leaf 22
     - 41.8 to 42.0
     - 14.3 to 14.4

Setup and hold from the data inputs into the port registers did not move (SS 44.2 / 86.8 ps).

Fix for the tree stage
----------------------

After the port branches are built, each branch buffer should take the threshold (SLVT, LVT,
RVT at BUFx24) that puts its registers closest to the mean, and a leaf that holds port
registers more than 25 ps before the mean should take LVT. Both are same-footprint swaps, so
they can also go in the engineering change.

Not checked
-----------

Nothing was routed or extracted again and sign-off was not run on the trial. Clock slew,
clock skew and power after the swaps were not measured. The trial finds 239 port registers
(paths from the data inputs and to the data outputs) where sign-off counts 255. The earliest
register and the figures agree, but 16 registers were not seen. The SS margin of 0.4 ps
leaves no room for a rebuilt tree, so the next run must be judged on its own sign-off.
