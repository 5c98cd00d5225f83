Engine rebuilds after the first sign-off
========================================

What was run
------------

``make engine-final engine-bumps`` (at 8 threads, as every stage here)
several times while the faults of runs engine-signoff-1 to -3 were mended:
the kept reset bypass, the cut of the lanes' scan input paths in func and
mbist, the lanes' reset ANDed with the synchronized reset, the reset bound
of the mode, and the power grid. The grid and the setup margin were judged
at global route and after routing, as below.

Power grid
----------

With each lane drawing its own power at the top, the top's drop at peak
read 3.19% on VDD. The bump sources then went from one point on each strap
under a pad to a point every 1.6 um along the overlap (2.49%), and M8 and
M9 from a 10.8 um to a 5.4 um pitch. A first try also ran M7 at 5.4 um
over the whole die::

  global route  slow  setup -136.3 ps  out_data[119] from u_out_if.queue_q[0][119]
     206.75  735.64 ^ clkbuf_3_2__f__06194_/Y  (one stage of the output branch's tree)
  global route  fast  hold  -74.6 ps   out_ready to u_out_if.queue_q[0][143]

One stage of the output interface's clock branch took 207 ps, so M7 went
back to 10.8 um over the spine, and a grid for each lane pair runs it at
5.4 um over the lanes alone, where it feeds their M6 pins.

Setup margin
------------

With that grid the engine routed at +0.6 ps setup at SS, on the
``out_ready`` fanout into the output queue, which sign-off reads a few ps
worse than the flow. The repair after routing now works to a 10 ps setup
margin.

Slew margin and scan inputs
---------------------------

Sign-off then read 41 scan enable pins up to 363.4 ps against the 320 ps
limit at SS (run engine-signoff-4), where the flow saw no pin over it, so
repair at global route keeps 25% off the limit, up from 10%. That left one
pin over by 0.3 ps, the first buffer of ``scan_in[15]``, at the foot of
140 um of wire down the channel between lanes 0 and 1, where the flow read
234 ps. The channel has no rows for a buffer, so the scan input nets now
route three times wide with twice the spacing. Sign-off's electrical,
slack and routing checks then passed, with the worst slew 298.7 ps.

Results
-------

============================== ============== ==============
Figure                         engine-route-4 This run
============================== ============== ==============
Setup slack, slow (flow)       +12.8 ps       +11.6 ps
Hold slack, fast (flow)        +12.6 ps       +12.8 ps
Register skew, slow            (not kept)     21.8 ps
Insertion, slow, mean          516 ps         510.0 ps
Worst clock pin slew, typical  116 ps         132.1 ps, at
                                              clk_port_rp_clk_1/A
Hold buffers                   about 10,500   8,975
Router markers                 0              0
Instances                      34,560         30,638
Outline                        366.5 x        366.552 x
                               366.9 um       366.93 um
============================== ============== ==============

Two clock pins of the tree are over 60 ps at the typical corner, the first
repeaters of ``rp_clk`` and ``tck`` after the wire down the same channel.
Every register and macro clock pin is within 60 ps. The outline grew by
48 nm with the lane. A second build of both levels into an empty folder,
before the scan input change, gave the same DEF and netlists byte for byte,
and GDS files that differ only in their time stamps.
