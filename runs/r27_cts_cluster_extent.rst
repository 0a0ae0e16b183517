R27: tree stage with the clock-gate clusters halved (stopped)
=============================================================

R24's routed base showed the clock skew arising below the tree's leaves: a gate clone
whose registers spread over 27.8 um took 112 ps more from its feed to its registers than
one over 7.0 um (``runs/r24_make_signoff.rst``, section "Where the clock skew comes
from"). R27 ran the tree stage (``flow/cts.tcl`` of commit 4ae8f27) on R24's placed
database with one change, ``gate_cluster_extent`` 40 -> 20 um, in a scratch clone on 8
threads, R24's thread count. It was stopped in the hold repair after 20 minutes, since
every figure had turned worse; it wrote no database and has no picture.

From ``6_1_cts.log``, against R24's same stage::

  R24: CTS 4327 clock gates on 641 gate buffers below 61 feed nets,  187 gate feeds on 31 nets above them
  R27: CTS 11112 clock gates on 3191 gate buffers below 61 feed nets,  2394 gate feeds on 31 nets above them
  R27: CTS 16 tree buffers swapped for BUFx24_ASAP7_75t_SL: ... {clkbuf_4_11_0_core_clk 991.6} {clkbuf_4_6_0_core_clk 1072.3} {clkbuf_4_5_0_core_clk 948.1} ...

===============================  ==========================  ==========================
figure (placement parasitics)    R24 (extent 40 um)          R27 (extent 20 um)
===============================  ==========================  ==========================
clock gates after cloning        4,327                       11,112
gate buffers, gate feeds         641, 187                    3,191, 2,394
gated registers' arrival, SS     343.7 to 405.8 ps           343.8 to 574.7 ps
free registers' arrival, SS      353.8 to 407.5 ps           354.0 to 568.1 ps
setup before repair, SS          -167.8 ps                   -363.6 ps (5,085 endpoints)
hold before repair, FF           -48.2 ps                    -190.0 ps
setup after repair, SS           -72.2 ps (529 endpoints)    -151.0 ps (2,948 endpoints)
hold endpoints to repair         met after repair            18,059 (stopped)
===============================  ==========================  ==========================

**Why it failed.** Each gate feed drives at most ``gate_buffers_per_feed`` gate buffers
and hangs on one of the 31 nets one level above the builder's leaf drivers. With 2.6
times the gates, 2,394 feeds fell on those 31 nets, 77 on average against 6 in R24,
and the tree buffers that drive them read up to 1,072 ps of slew at SS in the slow-net
pass, which swapping and twinning did not bring near the 70 ps limit (``clkbuf_4_11_0``
928 ps after its twin). Tighter clusters therefore
need a feed hierarchy whose depth grows with the number of gates, or clusters bounded by
extent without raising the gate count (a register cluster tight in space but of up to
the present size). The setting stays at 40 um; nothing from R27 is in the flow.
