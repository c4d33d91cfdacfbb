Clock tree balance on the release 1.1 placement
===============================================

Runs: the tree stage (``make orfs-do-4_1_cts``, eight threads) and the
global-route stage (twelve threads) on ``3_place.odb`` of the release 1.1
base build, in a checkout of the scripts of commit 26195ea. Arrivals are
``arrival_max_rise`` at the clock pins of the 6,948 ``core_clk`` registers,
at ss on placement parasitics and without derates, read from each tree
database by a short OpenSTA session.

Cause
-----

Sign-off of release 1.1 measured 0.941 ns of port skew at ss, with 180 of
183 port registers early, and 423 ps of clock slew at tt at the read capture
registers::

    port_skew/func/ss_100C_1v60/core_clk fail 0.9409 ns (at most 0.5),
      port.read_hold[7]$_SDFFCE_PP0P_/CLK at 4.409, mean 5.349; 180 of 183 port registers over
    slew/func/tt_025C_1v80 fail 423.11 ps (at most 150),
      group[0].bank.read_data_q[22]$_DFF_P_/CLK; 52 of 7015 pins over

The tree database of that build showed the same picture on placement
parasitics. The port registers lay at 4.4 to 4.8 ns, the free registers at
4.5 to 6.0 ns and the stripe and beat buffer branches at 6.0 to 6.8 ns,
around a mean of 5.43 ns. Two faults in ``cts_repair.tcl`` caused it:

- The long-net cut took every clock net whose sinks spanned more than
  350 um, trunk nets included (130 nets, 501 buffers). Each trunk branch got
  a ``clkbuf_8`` in front of it, and the clock path to
  ``group[0].bank.read_data_q[22]`` passed five of them, each driving a
  single buffer.
- The tree builder had put leaf buffers of the read capture registers in
  the spine. ``clkbuf_leaf_2_core_clk_regs`` stood at x 939 um and drove
  213 fF of wire to nine registers at x 463 to 481 um.

Fix
---

- Only leaf nets, which drive no buffer, are cut.
- Every clock buffer more than 100 um from the middle of its sinks moves to
  the free site nearest that middle.
- After the gate branches, each leaf whose port registers are more than
  0.2 ns early against the mean of all registers gets a delay buffer in
  front of its leaf buffer, one a round.

A first trial also moved the gate of each branch that was more than 0.15 ns
late one level up the tree, a round at a time (49 moves in five rounds). It
tightened the arrivals to 5.6 to 6.4 ns, but the tree stage ended at
-0.339 ns against -0.115 ns without it, on the enables of the moved gates,
and it was dropped.

.. list-table::
   :header-rows: 1

   * - tree stage of the base
     - release 1.1
     - this trial
   * - clock buffers added by cuts
     - 501
     - 25
   * - clock buffers moved to their sinks
     - none
     - 138
   * - port delay buffers
     - none
     - 4 in two rounds
   * - register arrivals at ss
     - 4.4 to 6.8 ns, mean 5.43 ns
     - 5.6 to 6.6 ns, mean 6.09 ns
   * - port registers at ss
     - 4.4 to 4.8 ns
     - 5.8 to 6.4 ns
   * - setup after repair
     - -0.032 ns, -0.065 ns in all
     - -0.115 ns, -0.185 ns in all
   * - hold after repair, hold buffers
     - +0.003 ns, 1,331
     - +0.041 ns, 584
   * - global route overflow
     - 0
     - 0
   * - setup after the diodes of global route
     - -0.686 ns, -26.31 ns in all
     - -0.702 ns, -23.63 ns in all

The worst setup endpoints of the tree stage are the enables of the
``registers.warp_kind`` and ``registers.delay_group`` clock gates, which
start at -2.217 ns before repair in both versions. The insertion delay grew
by 0.66 ns, which the port budgets follow.

Not checked in this trial: detailed routing, the ECO and sign-off, which
the release 1.2 build runs, and the clock slew of the routed nets.
