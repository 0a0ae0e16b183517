R28: tree stage with twelve reset delay buffers
===============================================

``core_rst_n`` missed removal in shift at the core reset synchronizer's asynchronous
clears in R24 by 7.6 ps at TT and 34.0 ps at FF, with the six BUFx2 delay buffers that
the tree stage puts in front of the clear pins since R19 (design review, finding D5). On
R24's own tree database the same check, read with placement parasitics, passed by 12.0
ps at FF and 86.5 ps at SS: the routed synchronizer clock came about 46 ps (FF) and 50 ps
(SS) later than the tree stage estimated (``runs/r24_make_signoff.rst``). R28 ran the tree
stage (``flow/cts.tcl`` of commit 5b7e527) on R24's placed database with twelve delay
buffers instead of six, in a scratch clone on 8 threads, R24's thread count, and read the
removal check on both databases in the same way: an OpenROAD session that loads the
database, the shift constraints and placement parasitics at SS and FF and reports the
minimum-delay checks into the synchronizers' clear pins.

From the session's report on R28's database, FF::

  u_core_reset.u_stage_1/RESETN (DFFASRHQNx1_ASAP7_75t_L)  310.8  389.3   78.5 (MET)
  u_core_reset.u_stage_2/RESETN (DFFASRHQNx1_ASAP7_75t_L)  310.8  389.3   78.5 (MET)

=====================================  ======================  ======================
shift removal (placement parasitics)   R24 (6 buffers)         R28 (12 buffers)
=====================================  ======================  ======================
``u_core_reset`` clears, SS            +86.5 ps                +219.5 ps
``u_core_reset`` clears, FF            +12.0 ps                +78.5 ps
``u_reg_reset`` clears, SS             +144.2 ps               +276.1 ps
``u_reg_reset`` clears, FF             +60.4 ps                +126.5 ps
recovery at the core clears, SS        +5,737.9 ps             +5,585.5 ps
=====================================  ======================  ======================

Every other figure of the stage is R24's: the timing summaries after repair are the
same (setup -72.1 ps at SS, 526 endpoints; hold +1.0 ps at FF), and the stage has 12
more cells (147,688). The six more buffers add 133 ps at SS to the functional recovery
check of the same pins, which R24 met by 741 ps. If the routed clock again comes about
46 ps later at FF, removal reads about +32 ps there; this is an estimate until a full
build. The fix does not touch the late clock branch itself, which also costs the output
setup at ``out_valid`` and the port skew. The setting is in the flow since commit
c67508e; the stage was not routed.

.. image:: img/r28_cts.png
   :alt: R28's tree-stage database: cells coloured by unit, macros labelled, keep-out hatched (R24's placement)
