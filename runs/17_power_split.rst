Run 17: standard-cell power by unit and kind
============================================

Sign-off gives run 17's power on the workload run at SS as 73.2 mW, of which 13.23 mW is
standard cells: clock network 4.576 mW, sequential 4.464 mW and combinational 4.193 mW. The
next release must take the standard-cell figure down by 15%, to 11.25 mW or less. Sign-off
reports only those groups, so we split its own instance table (``power/instances.tsv`` of
run 17's sign-off, activity from the gate-level workload run on the final netlist,
extracted SS parasitics) by unit and by kind with ``power/split.py``.

Most registers, clock gates and SRAM wrappers keep their module path in the flat netlist
(``u_builder.code_length[1009]$_DFFE_PP_``), and they take their unit from it. The
synthesized netlist carries ``src`` attributes only on the flops, the 76 clock gates, the
macros and one AO22, so the 56,374 logic cells with flat names (``_070616_``), the repair
buffers and the hold cells are shared out over the units of the registers, macros and named
cells that their outputs reach through flat logic, in proportion to their fanout. The clock
tree is traced from ``clk`` and ``scan_clk`` through every cell up to a register, macro or
clock gate, and each clock gate takes the units of the registers behind it. The kinds add up
to sign-off's groups to the microwatt (clock network = clock tree + clock gates).

Run 17, sign-off's instance power
---------------------------------

.. code-block:: text

   kind                cells  internal  switching  leakage   total   (mW)
   clock tree            257     1.626      1.587    0.046   3.259
   clock gates           606     0.635      0.527    0.155   1.317
   flops              13,125     3.907      0.220    0.337   4.464
   logic              56,374     1.221      0.898    0.743   2.863
   data buffers        3,954     0.165      0.938    0.071   1.174
   hold cells          7,422     0.062      0.077    0.017   0.157
   standard cells    217,070     7.616      4.248    1.369  13.233   (with fill and taps)
   macros, Liberty        13    24.366      0.125    1.676  26.167
   macros, specified                                        33.800

.. code-block:: text

   unit               clock   flops   logic    data    hold   cells  leakage
                      gates                 buffers   cells                  (mW)
   builder            0.470   1.511   0.979   0.257   0.008   3.226   0.733
   histogram lanes    0.304   1.146   0.225   0.048   0.016   1.739   0.080
   encode lanes       0.075   0.547   0.299   0.051   0.029   1.001   0.087
   literal fetch      0.156   0.299   0.685   0.482   0.007   1.629   0.149
   input              0.074   0.254   0.047   0.048   0.015   0.438   0.026
   formatter          0.082   0.230   0.261   0.114   0.007   0.693   0.087
   section control    0.028   0.114   0.022   0.008   0.001   0.173   0.042
   BIST               0.004   0.013   0.002   0.000   0.000   0.019   0.004
   SRAM collars       0.124   0.350   0.325   0.128   0.073   0.999   0.111
   clock tree                                                 3.259   0.046
   top                        0.000   0.018   0.038   0.000   0.057   0.003
   total              1.317   4.464   2.863   1.174   0.157  13.233   1.369

Of the standard-cell power, 5.18 mW took its unit from the instance name, 4.21 mW from the
registers reached, 3.26 mW is the clock tree and 0.59 mW the clock gates; 1 uW stayed
unattributed. SLVT cells are 11,164 of 217,070 (5%) and draw 5.04 mW, with 0.48 mW of the
1.37 mW leakage; LVT cells draw 8.19 mW. No RVT cell is used.

The clock network is the largest share, so the next table divides the tree among the units
that it clocks, by the registers and macros below each tree cell. Registers include the
macros, and the gated column counts a macro once for each gated clock pin (the collars' 17
are all macro pins). The share of edges passed is the mean over the gated registers of a unit, read from the gated clock's toggles in our
own workload simulation of the final netlist (below), over the whole run as sign-off's.

.. code-block:: text

   unit             registers  gated  edges   tree   gates  gated   free    (mW)
                                      passed                flops   flops
   builder              5,676  4,903  0.096  1.389  0.470  0.665  0.845
   histogram lanes      1,256  1,220  0.673  0.209  0.304  1.109  0.037
   encode lanes         1,552  1,252  0.019  0.377  0.075  0.143  0.404
   literal fetch        2,314  2,275  0.036  0.266  0.156  0.258  0.040
   input                  490    474  0.243  0.116  0.074  0.236  0.017
   formatter              933    906  0.122  0.155  0.082  0.194  0.032
   section control        521    430  0.007  0.149  0.028  0.016  0.093
   BIST                    44     33  0.000  0.018  0.004  0.001  0.012
   SRAM collars           341     17  0.532  0.381  0.124  0.000  0.350
   top                     11      0      -  0.198  0.000  0.000  0.012

The 1,632 flops behind no clock gate draw 1.84 mW: 0.85 mW in the builder's 773, 0.40 mW
in the encode lanes' 300 and 0.35 mW in the collars' 328. The builder's gated flops see under a tenth of the
clock edges, yet the builder takes 1.39 mW of the tree, the most of any unit. The 606 gates
(76 from synthesis, the rest clones made by the tree builder) draw 1.32 mW. Gates behind
which the clock passes under a tenth of the edges hold 9,258 registers and draw 0.60 mW.
The gates that draw the most pass 91% of the edges (``u_builder.head_window0``,
``u_builder.list_pair``, 28 to 30 flops each) and 99.5% (``u_formatter.residue``).
``power/split.py --gates FILE`` writes every gate with its registers, power, enable duty and
edges passed.

Workload estimate before routing
--------------------------------

``make power-estimate`` writes the netlist of a database, builds it with the testbench in
Verilator, runs ``+test=workload`` alone with a SAIF over the whole run, and computes instance
power in OpenROAD at SS with propagated clocks and the functional constraints. Parasitics are
estimated from placement as the flow does (``setRC.tcl``, clock wires on M5) unless SPEF is
given. It then writes the same split. The SRAM views are typical-only, so every figure below
that includes the macros is an estimate; the standard-cell figures use the SS Liberty.

.. code-block:: text

   database                         parasitics       clock    seq.    comb.   cells   (mW)
   run 17 eco/6_final, sign-off     sign-off SS      4.576   4.464   4.193   13.233
   run 17 eco/6_final, estimate     sign-off SS      4.576   4.455   4.169   13.200
   run 17 base/4_cts, estimate      from placement   4.371   4.461   3.994   12.826
   run 17 base/3_place, estimate    from placement   3.539   9.487   3.839   16.865

The final database with sign-off's SPEF comes within 0.25% of sign-off. At the tree stage the
estimate reads 3% low, mostly in the clock tree (3.08 against 3.26 mW) and the data buffers
(1.08 against 1.17 mW), which the routed wires and the change rounds add. Run 17's
``4_cts`` figure of 12.83 mW is the "before" for changes judged at the tree stage.

Before the tree the clock net is unbuffered, and with propagated clocks its slew inflates
the internal power of every flop and clock gate (9.49 mW of flops against 4.46 mW), so a
``3_place`` figure serves only for the logic (2.76 mW) and the data buffers (1.08 mW). An
ideal clock with a set transition might serve there, and was not tried.

The timer leaves 8,237 of 301,644 pins without activity, all fed by the SRAMs' read data,
although the SAIF holds their nets, and setting their activity by hand changed nothing. On
the final database the 2,837 cells with such pins draw 0.573 mW against sign-off's 0.601 mW,
and the macros' output switching (0.125 mW in sign-off) is missing. The target fails when
more than 5% of the pins are left without activity, and lists them in ``unannotated.txt``.
The simulation has no cell delays, so glitch power is left out here as in sign-off.

.. code-block:: text

   step (run 17, 4 threads at most)      time      peak memory
   Verilator build of the netlist        7.7-9.3 min  3.4 GB   (kept while the netlist is unchanged)
   workload run with SAIF                92-140 s  0.2 GB
   power, 3_place, from placement        69 s      not measured alone
   power, 4_cts, from placement          65 s      1.3 GB
   power, 6_final, with SPEF             83 s      1.8 GB
   split                                 17 s      0.3 GB

The estimate was seen to fail on two bad inputs: a database path that does not exist (``FAIL
power_estimate: missing input``) and a SAIF whose top instance was renamed (``299957 of
299957 pins have no activity``). The split fails on a short table row, on a table that
misses cells of the netlist, and when its groups differ from the report's by more than
10 uW.

Regenerating
------------

.. code-block:: text

   make power-split SIGNOFF_OUT=<run>/signoff/fecamp_hle FINAL_ODB=<run>/flow/results/asap7/fecamp_hle/eco/6_final.odb
   make power-estimate STAGE=4_cts
   make power-estimate ODB=<run>/flow/results/asap7/fecamp_hle/eco/6_final.odb SPEF=<run>/signoff/fecamp_hle/parasitics/SS.spef

The tables above come from the first command with
``POWER_ACTIVITY=build/power/6_final/workload.saif`` from the third. The split of each
estimate is in ``build/power/<database>/split.txt``.

Not checked: the split of other runs' tables, the per-unit figures against a hierarchical
synthesis, and the share of the flat logic that sits between two units, which goes to both
by fanout.
