R34: the ECO revision's RTL placed with the base flow
=====================================================

Since the bank's head view (commit b878a22), the seal compare no longer sits on the
append loop. It sits on the path that loads the view a cycle ahead, from the grant FIFO's
second entry or the crossbar's stage register, and the small-batch ECO puts its select
(``u_seal_select``) behind the compare on the same path. The flow holds every path
through the eight ``seal_full`` nets to the period less a margin, which was 30 ps from
the estimate of one AO22 with its wire. R24's patch had cost 91.5 ps on the old loop
(compare 45.2 ps, select 46.3 ps). R34 measures the cost on a placed trial of the new
design, so that the margin rests on a figure.

How it was run
--------------

In a clone at commit 0763040 (its flow and RTL are those of R36's commit c22a056):
``make eco-synth`` synthesized the patched RTL (``flow/eco_synth.tcl``, 192 s), and the
base flow's floorplan, scan, power grid and both placement steps ran on that netlist on 4
threads, each stage as a plain command with ``BUILD_DIR`` set to a scratch folder. R36's
placed base database is the reference. Both were then read by the same OpenROAD session
(not committed): the SS libraries, the functional constraints without the margin, the
placement estimate, and for each bank the worst path through its ``seal_full`` net.

Results
-------

Slack of the worst path through each bank's ``seal_full`` net, SS, placement estimate:

====  ================  ==============================
Bank  R36 base (ps)     R34 ECO revision's RTL (ps)
====  ================  ==============================
0     +10.2             +25.7
1     +48.6             +30.9
2     +33.1             -29.1
3     +58.4             +13.6
4     +12.9             +28.8
5     +63.4             +7.1
6     +29.5             +53.1
7     +42.0             +31.8
====  ================  ==============================

Every one of these paths starts at the crossbar's stage register or the grant FIFO's
``second_valid`` and ends at the bank's ``seal_term`` register. The two placements differ
cell by cell, so the bank-to-bank differences (from -62.2 to +23.6 ps) are not the patch's
cost. The patch's own cell on the path is. From bank 2's path in the ECO trial::

  763.1 ^ g_bank[2].u_bank.u_compare_large._0_/Y (AND3x2_ASAP7_75t_SL)
  800.6 ^ g_bank[2].u_bank.u_seal_select._0_/Y (AO22x2_ASAP7_75t_SL)
  ...
  895.9 ^ g_bank[2].u_bank.seal_term$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
  -29.1   slack (VIOLATED)

The select adds 37.5 ps with its net. The at-four compare runs beside the at-eight one
and adds no stage. Both placements end their repair at about the same figure (worst slack
-56.1 ps for R36, -59.1 ps for R34).

The margin is now 40 ps (``eco_seal_margin``, commit 8e32b49), and the
specification's ECO readiness section gives the figure. R36 and R37 ran with 30 ps.

What was not checked: the tree stage and global route of the trial, the ECO stage itself
on a routed base of the new design, and the other corners.
