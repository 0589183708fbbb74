Run 02: first placement of the full RTL
=======================================

The first complete RTL (every unit at full size, ``SORT_WIDTH`` = 8, before commit
``393e818``) went through synthesis, the floorplan, the scan-flop swap and placement at
8 threads. Timing is at SS in ``func`` with ideal clocks and placement parasitics.

.. code-block:: text

   worst slack max -308.5
   tns max -298977.4
   violating endpoints: 2111
     -308.5      4  u_builder.u_describe.symbol[*] -> u_builder.u_describe.table_bits[*]
     -302.1      5  u_builder.u_describe.symbol[*] -> u_builder.u_describe.threshold[*]
     -244.5    168  u_builder.word_keys[*] -> u_builder.u_merge.low_stage[*]
     -210.3    112  u_builder.head[*] -> u_builder.leaf_window1[*]
     -206.4    180  u_builder.head[*] -> u_builder.ring[*]
     -173.4      2  u_control.choice_length[*] -> u_control.lit_busy[*]

Almost every failing path was in the table builder, at 33 to 38 cell levels: the FSE table
build in the description step, the merge network fed straight from the workspace word, and
the tree construction's head and window registers. The section control's final-choice
adder was the only other unit in the list.

The fix was in the RTL. The builder now registers its workspace read data, every merge
step, the run sorter, the FSE writer and its products, and the control forms the final
choice over four register steps. Run 03 measures the result.
