r04: top level through routing
==============================

``make top_route`` with the routed engine's views (r02), on the flow of commit
596d87c with the technology set-up of commit 36005c0.

Spine width
-----------

The first global route of the top, with the 250 um spine of r01, ended with
``GRT-0116`` (global routing finished with congestion): about 870 nets cross
the spine's middle against about 630 tracks, and the overflow spilled over the
engines. The spine is now 310.08 um, which makes the die
1,703.04 x 2,294.46 um (1.347:1). The channels stay at 49.14 um. The channel
pins were also spread over the 11 rows of the port-buffer strip, because packed
at one track they overflowed the gcells at the die edge, and the first and last
spine rows were removed, whose rails would have straddled the die edge. A
residual pair of Metal2 spacing markers at the south ``ft_in_data`` pins went
with the pin placement on the track grid.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Worst hold (ns)
     - Overflow
     - Router markers
     - Run time
   * - placement
     - +1.539
     - -
     - -
     - -
     - 42 s
   * - clock tree, repaired and legalized
     - +1.081
     - +0.091
     - -
     - -
     - 26 s
   * - global route, repaired
     - +0.469
     - +0.100
     - 0 (17 gcell edges before the congestion iterations)
     - -
     - 33 s
   * - detailed route
     - -
     - -
     - -
     - 0, no antenna violation (two repair rounds)
     - 923 s

The top's own chains are three on ``clk_core`` (430, 434 and 431 flops), one
on ``clk_ring`` (381) and one on ``clk_ft`` (322). None ends on a
synchronizer's first stage.

With the views of the routed engine the paths into the engines meet (the
reset path to ``u_engine0/rst_core_n`` has 2.85 ns at global route), where the
placed engine's views of r01 gave -2.26 ns.

Fill, extraction and the GDS then ran (``make top_backend``). After
extraction the top misses setup at the slow corner by 0.628 ns (TNS
-1.417 ns) on the output merge, while hold holds (+0.080 ns fast, +0.304 ns
slow)::

    Startpoint: u_output_merge.landing_valid[3]_reg
    Endpoint: m_axis_tdata[3]_reg
       7    0.177    1.111    1.180    4.199 ^ u_output_merge.landing_valid[3]_reg/Q
                                      -0.628   slack (VIOLATED)

The launching register's clock arrives at 3.02 ns and the capturing one's at
2.60 ns, and the landing valid drives 177 fF with a 1.11 ns slew, so the path
loses 0.42 ns to skew and about 0.8 ns to one overloaded net. Global route had
read +0.47 ns on the same paths. This is the next fix, at the clock tree and
the merge's valid fan-out.

Not run yet: the top's sign-off, flat timing and the correlation checks at the
top. The picture ``r04_top_place.png`` is written by
``flow/layout_image.py`` from the placed top.
