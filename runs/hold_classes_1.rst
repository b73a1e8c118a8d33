=====================================
Hold buffer classes of release 1.0
=====================================

1. Run
======

The hold buffers of both levels of release 1.0 (commit ``6957e96``) were
classified with ``make hold-classes`` on the sign-off views of that
release: the final netlist and SPEF of each level and, for the top, the
slice timing views of the same build. Each session times one level at one
corner in the timer (``sta``) with the functional constraints and
propagated clocks, reading the libraries as flat timing does. For every
instance named ``hold*`` it reports the worst hold path through the
buffer's input pin. Buffers in a chain, where each output drives only the
next buffer, share every path, so each chain is timed once (3,941 chains at
the top, 960 in the slice).

From each path the run takes the startpoint and endpoint, the launch and
capture clock pins with the nets that drive them (the clock leaves), their
arrivals, the clock to output of the launch, the slack and the summed
delay of the hold buffers on the path. The deficit covered is that delay
minus the slack, that is the slack the path would have without its hold
buffers, negated. It is an estimate, because taking the buffers out would
change the load and slew of their drivers. A buffer is counted as needed
at a corner when its deficit is above -10 ps, the hold margin of both
layouts (``HOLD_SLACK_MARGIN``), and as spare when it is needed at neither
corner. Buffers are classed by their worst path at FF. At SS, 63 top
buffers have a worst path in another class, and none in the slice. Of
these, 38 ``exp_ready`` buffers and 22 register to register buffers lie on
an SRAM read path at SS. The figures of a class at SS are those of the SS
paths of its own buffers.

The four sessions ran at once on one thread each, and the target took
5 min 13 s (about 5 min for each top session and 1 min for each slice
session). The counts are 6,033 at the top and 1,620 in the slice, as in
``release_1_0.rst``, and the worst hold slack of each level at FF (top
6.5 ps, slice 10.1 ps) is the sign-off figure of that record. The log of
the top at FF ends::

  fmc_top FF: 6033 hold buffers in 3941 chains
  fmc_top FF: 3941 paths in 290 s
  fmc_top FF: worst hold slack 6.521
  PASS hold-classes: fmc_top FF, 6033 hold buffers written

``make test-hold-classes`` ran on the same slice views and passed. Each
of its five bad inputs failed as expected, with these lines::

  FAIL hold-classes: .../no_views/fmc_slice/layout/final.v is missing
  FAIL hold-classes: fmc_slice FF: loaded nets without parasitics in .../partial_views/fmc_slice/parasitics/FF.spef, as ...
  FAIL hold-classes: fmc_slice: no hold buffers among 19302 cells of .../renamed_views/fmc_slice/layout/final.v
  FAIL hold-classes: no hold path through hold5216/A
  FAIL hold-classes: fmc_slice: 1 hold buffers not timed at both FF and SS, as hold3

2. Top classes
==============

The following table gives the classes of the top. Deficits and slacks
are means over the buffers of each class in ps, with the largest deficit
beside the mean. Every buffer of a class has its lower slack at the same
corner, given as the tighter one. A class binds at a corner where its
buffers are needed.

=======================  =======  =====  =====  =======  =====  =====  ====  =======  ======  =====  ====  =======
Class                    Buffers  Ends   Spare  FF def.  max    slack  need  SS def.  max     slack  need  Tighter
=======================  =======  =====  =====  =======  =====  =====  ====  =======  ======  =====  ====  =======
Scan hop, same leaf      1        1      0      -9.9     -9.9   24.4   1     -26.9    -26.9   57.4   0     FF
Scan hop, across leaves  3,121    2,833  621    -6.4     8.7    26.0   2500  -38.5    -5.1    82.1   2     FF
SRAM ``rd_out``          916      260    329    -71.3    -53.5  125.0  0     -12.5    21.9    114.7  587   SS
Slice ``evt_*``          1,177    402    1,177  -54.7    -40.9  105.1  0     -150.4   -116.8  252.6  0     FF
Slice ``scan_out``       37       6      37     -89.7    -73.8  173.9  0     -232.7   -198.2  391.5  0     FF
Slice ``stat_*``         13       5      13     -55.2    -43.2  95.0   0     -156.3   -147.4  239.4  0     FF
``desc_*`` inputs        405      141    18     19.4     34.8   33.5   387   -6.8     24.1    112.6  268   FF
``exp_ready`` input      107      87     27     -4.7     23.9   47.1   80    -48.9    8.9     111.3  4     FF
Other inputs             25       10     0      23.9     44.0   33.0   25    0.7      28.0    112.8  12    FF
Register to register     231      74     229    -46.9    -8.6   84.0   2     -113.2   -45.6   193.8  0     FF
All                      6,033           2,451
=======================  =======  =====  =====  =======  =====  =====  ====  =======  ======  =====  ====  =======

The SRAM class ends at the skid registers (908 buffers) and at the export
output registers (8), and every slice ``evt_*`` buffer ends at a receive
register of the export block. The other inputs are ``scan_in`` (23) and
``rst_n`` (2). The clock figures of the same paths follow, as means in ps.
The launch of a port path is its reference register, and its clock to
output is the external delay. Skew is the capture minus the launch
arrival with the pessimism credit of the common clock path (CRPR) taken
off, and Other is the wire and the cells of the path besides its hold
buffers. With the 8 ps uncertainty and the hold margin of the endpoint,
the deficit is skew + 8 + margin - clock to output - other.

=======================  =====  =====  ========  =====  ======  =====  =====  ========  =====  ======
Class                    FF     FF     FF        FF     FF      SS     SS     SS        SS     SS
                         CRPR   skew   clk->out  other  margin  CRPR   skew   clk->out  other  margin
=======================  =====  =====  ========  =====  ======  =====  =====  ========  =====  ======
Scan hop, same leaf      -34.5  0.6    26.1      0.1    7.7     -55.6  0.6    46.3      0.1    10.9
Scan hop, across leaves  -23.4  16.0   38.8      0.6    9.0     -38.8  24.6   82.5      1.0    12.5
SRAM ``rd_out``          -2.1   113.9  196.2     4.0    7.0     -4.4   182.2  196.2     3.6    -3.0
Slice ``evt_*``          -7.7   141.2  204.8     6.0    7.0     -15.2  220.4  367.0     11.4   -0.4
Slice ``scan_out``       -12.3  143.9  199.0     50.7   8.0     -22.1  208.4  345.9     93.6   -9.6
Slice ``stat_*``         -14.7  139.9  188.9     20.3   6.1     -25.9  200.8  327.7     39.9   2.4
``desc_*`` inputs        0.0    37.8   0.0       32.9   6.5     0.0    53.0   0.0       66.5   -1.4
``exp_ready`` input      0.0    42.0   0.0       61.1   6.4     -0.6   103.8  70.4      98.2   7.9
Other inputs             0.0    37.6   0.0       30.3   8.5     0.0    52.5   0.0       63.1   3.3
Register to register     -29.7  9.0    38.1      32.0   6.3     -44.4  25.5   89.0      65.1   7.5
=======================  =====  =====  ========  =====  ======  =====  =====  ========  =====  ======

The mean clock arrivals of the launch and capture follow in ps.

=======================  =======  =======  =======  =======
Class                    FF       FF       SS       SS
                         launch   capture  launch   capture
=======================  =======  =======  =======  =======
Scan hop, same leaf      270.8    305.8    420.6    476.8
Scan hop, across leaves  266.9    306.3    421.7    485.1
SRAM ``rd_out``          192.4    308.5    298.0    484.7
Slice ``evt_*``          154.1    303.0    246.2    481.8
Slice ``scan_out``       152.1    308.2    248.4    478.9
Slice ``stat_*``         151.4    306.0    250.2    476.8
``desc_*`` inputs        267.9    305.7    420.6    473.7
``exp_ready`` input      267.9    309.9    370.6    475.0
Other inputs             267.9    305.6    420.6    473.2
Register to register     270.4    309.0    406.0    476.0
=======================  =======  =======  =======  =======

At SS the ``exp_ready`` figures mix the port with SRAM and register
startpoints, since 39 of its buffers have their worst SS path from one.

The two export SRAMs launch read data from their early clock to the late
clock of 256 registers each and capture write data from 138 registers.
The following table gives their clock pins against those registers in ps.

===============================  =====  ======  =====  =====  ======  =====
SRAM                             FF     FF      FF     SS     SS      SS
                                 clock  read    write  clock  read    write
                                 early  skew    skew   early  skew    skew
===============================  =====  ======  =====  =====  ======  =====
``u_export.u_queue_high.u_ram``  180.3  128.3   -61.3  280.0  199.4   -104.7
``u_export.u_queue_low.u_ram``   213.9  95.2    -26.2  330.3  149.6   -50.8
===============================  =====  ======  =====  =====  ======  =====

Read skew is the mean late arrival of the readers minus the early SRAM
clock, and write skew the late SRAM clock minus the mean early arrival of
the writers, both without the pessimism credit.

3. Slice classes
================

The following table gives the classes of the slice in the same form.

=======================  =======  ====  =====  =======  =====  =====  ====  =======  ======  =====  ====  =======
Class                    Buffers  Ends  Spare  FF def.  max    slack  need  SS def.  max     slack  need  Tighter
=======================  =======  ====  =====  =======  =====  =====  ====  =======  ======  =====  ====  =======
SRAM ``addr_in``         55       33    0      2.0      14.7   26.5   55    -58.8    -29.1   117.0  0     FF
SRAM ``wd_in``           337      255   218    -14.6    27.2   55.6   119   -109.3   -19.7   197.9  0     FF
SRAM ``we_in``           15       8     0      9.0      14.2   20.7   15    -45.2    -34.6   104.7  0     FF
SRAM ``ce_in``           15       8     0      8.4      12.8   24.0   15    -46.6    -37.3   113.0  0     FF
Scan hop, same leaf      4        4     1      -8.7     -6.6   22.6   3     -24.6    -21.9   54.3   0     FF
Scan hop, across leaves  123      113   55     -8.5     5.3    27.4   68    -41.3    -28.0   83.6   0     FF
``upd_*`` inputs         55       55    55     -19.6    -13.9  31.5   0     -76.5    -64.6   103.0  0     FF
``scan_*`` inputs        2        2     2      -25.6    -25.4  37.1   0     -63.4    -63.2   88.6   0     FF
``evt_*`` outputs        850      253   1      14.9     26.2   26.5   849   5.0      25.2    74.7   718   FF
Register to register     164      164   164    -25.5    -10.4  38.1   0     -72.5    -39.1   99.7   0     FF
All                      1,620          496
=======================  =======  ====  =====  =======  =====  =====  ====  =======  ======  =====  ====  =======

No hold buffer sits at the other slice ports. The clock figures follow in
the same form. The clock to output of an input port is its minimum budget,
and the margin of ``evt_*`` is its negated minimum budget.

=======================  =====  =====  ========  =====  ======  =====  =====  ========  =====  ======
Class                    FF     FF     FF        FF     FF      SS     SS     SS        SS     SS
                         CRPR   skew   clk->out  other  margin  CRPR   skew   clk->out  other  margin
=======================  =====  =====  ========  =====  ======  =====  =====  ========  =====  ======
SRAM ``addr_in``         -12.9  7.0    38.0      25.0   50.0    -21.0  11.8   77.1      51.5   50.0
SRAM ``wd_in``           -2.5   34.7   49.7      57.6   50.0    -5.0   36.9   102.7     101.4  50.0
SRAM ``we_in``           -12.9  7.6    37.6      19.1   50.0    -21.0  12.6   76.1      39.7   50.0
SRAM ``ce_in``           -12.9  7.4    39.0      18.1   50.0    -21.0  12.4   79.5      37.5   50.0
Scan hop, same leaf      -17.7  0.3    25.0      0.1    8.1     -29.0  0.4    44.3      0.1    11.4
Scan hop, across leaves  -5.0   14.8   39.5      0.3    8.6     -9.0   23.5   84.1      0.2    11.7
``upd_*`` inputs         0.0    28.8   45.0      18.4   7.0     0.0    36.9   90.0      39.6   8.2
``scan_*`` inputs        0.0    23.6   65.0      1.1    8.9     0.0    28.1   110.0     2.0    12.4
``evt_*`` outputs        0.0    1.4    37.7      21.9   65.0    0.0    -2.7   79.2      41.0   120.0
Register to register     -3.5   16.3   39.7      15.8   5.6     -6.7   26.3   80.4      33.6   7.1
=======================  =====  =====  ========  =====  ======  =====  =====  ========  =====  ======

The mean clock arrivals follow in ps.

=======================  =======  =======  =======  =======
Class                    FF       FF       SS       SS
                         launch   capture  launch   capture
=======================  =======  =======  =======  =======
SRAM ``addr_in``         119.0    138.9    176.9    209.7
SRAM ``wd_in``           104.2    141.4    170.4    212.3
SRAM ``we_in``           117.7    138.2    175.4    209.0
SRAM ``ce_in``           117.7    138.0    175.4    208.8
Scan hop, same leaf      117.2    135.3    173.4    202.8
Scan hop, across leaves  108.4    128.2    172.8    205.2
``upd_*`` inputs         109.6    138.4    172.4    209.3
``scan_*`` inputs        109.6    133.3    172.4    200.5
``evt_*`` outputs        108.2    109.6    175.1    172.4
Register to register     105.1    124.8    171.7    204.8
=======================  =======  =======  =======  =======

Each slice SRAM captures write data from 123 (key bank) or 138 (record
bank) registers and launches read data to 243 to 245. The following table
gives the key bank of each way. The record bank of the same way is within
0.7 ps of it in every column.

==========  =====  ======  =====  =====  ======  =====
Way         FF     FF      FF     SS     SS      SS
            clock  read    write  clock  read    write
            early  skew    skew   early  skew    skew
==========  =====  ======  =====  =====  ======  =====
0           128.1  -9.7    40.8   189.5  7.9     47.8
1           112.5  6.0     22.5   173.0  24.4    27.3
2           119.9  0.2     30.6   180.7  21.4    35.8
3           123.3  -3.2    34.7   184.0  18.1    39.5
==========  =====  ======  =====  =====  ======  =====

4. Causes
=========

Scan hops at the top are almost all across leaves (3,121 of 3,122), since
the top's chains are stitched without regard to the clock leaf. The
capturing leaf comes 39.4 ps after the launching one at FF, of which
23.4 ps is given back as pessimism of the common tree, so 16.0 ps remain.
With the uncertainty and a hold time of 9.0 ps, the QN delay of 38.8 ps
leaves 6.4 ps without buffers, below the margin. At SS the flop delay
doubles while the skew grows by half, so the hops bind at FF, where 2,500
buffers are needed, against two at SS. The slice hops follow the same
pattern.

The SRAM read data binds at SS, which confirms the mechanism of the
typical-only SRAM view. Its clock to ``rd_out`` is 196.2 ps at both corners
(218 ps at the early derate of 0.90), while the skew from the SRAM clock to
the skid registers grows from 113.9 to 182.2 ps with the tree. Both SRAM
clock pins lead their readers, by 95 to 128 ps at FF and 150 to 199 ps at
SS. At SS 587 of the 916 buffers are needed, none at FF. The class
nevertheless keeps 114.7 ps at SS, because its buffers add 102.2 ps where
the worst path lacks 21.9 ps plus the margin, and 329 of them are spare.

The slice eviction outputs do not bind at either corner. The slice view's
clock to ``evt_*`` contains the slice's own tree and scales with the
corner as the skew to the receive registers does (204.8 against 141.2 ps
at FF, 367.0 against 220.4 ps at SS). Without their buffers these paths
would keep 54.7 ps at FF and 150.4 ps at SS, so all 1,177 buffers are
spare in the sign-off views, and so are those behind ``scan_out`` and
``stat_*``. The layout's constraints of commit ``6957e96`` bound the
``scan_out`` paths to a minimum delay of 55 ps, which sign-off does not
carry. Instance numbers place the buffers in the two repair passes of the
top's layout: ``hold5847`` to ``hold7360`` are 1,514 buffers, the count
that the layout log gives for the clock tree stage, and ``hold14464`` to
``hold18983`` are the 4,519 of the global route stage. Every eviction
buffer belongs to the second pass, as do 722 of the SRAM buffers and 2,095
of the scan hops.

The descriptor inputs bind at FF. Their minimum budget of 0 ps counts from
the reference register, and their capture registers sit 37.8 ps after it
at FF (53.0 ps at SS), so the port buffer, wire and input cells (32.9 ps)
are too quick by 19.4 ps on average. The class needs 387 of its 405
buffers at FF and 268 at SS, the one top class with buffers needed at both
corners. ``exp_ready`` and the other inputs follow the same pattern at FF.

In the slice, every class binds at FF. The SRAM inputs hold 50 ps at every
corner, since the checks of the typical view take no corner, while the
writer's clock to output and path (57 to 107 ps at FF) halve from SS to FF.
At FF ``addr_in``, ``we_in`` and ``ce_in`` need all their buffers and
``wd_in`` 119 of 337, and at SS none does. The SRAM clock pins come 22 to
41 ps after the mean of their writers at FF before the pessimism credit,
and 7 to 35 ps on the paths after it. The ``evt_*`` outputs must hold
their data 65 ps (FF) and 120 ps (SS) after the reference register, from
registers 1.4 ps before it with a clock to output of 37.7 and 79.2 ps. The
budget scales with the corner much as the register does, so 849 buffers
are needed at FF and 718 at SS, and this is the slice class nearest to
binding at both corners. The ``upd_*`` input buffers and the register to
register buffers are spare in the sign-off views.

5. Against the release record
=============================

``release_1_0.rst`` classified the top's buffers by their endpoints in the
trial layout of the same trees. The following table sets its counts beside
this run's paths on the released layout.

=============================  ==============  ========
Class                          Trial layout    This run
=============================  ==============  ========
Scan hops across leaves        2,252           3,121
SRAM read data to skid/output  1,741           916
Slice eviction to receive      928             1,177
Descriptor inputs              377             405
=============================  ==============  ========

6. Not done
===========

The deficit ignores the change of load, and a needed buffer means only
that its path falls below the margin without all the hold buffers on it,
not that every one of them is needed. The spare counts are no bound on
the buffers that the sign-off views could do without, since a path that
needs some of its buffers may carry more than it needs, and taking out
several buffers changes loads that the estimate holds fixed. The
timing that the two repair passes of the layout saw was not read, because
the installed ``openroad`` refused the top's clock tree database for its
newer schema, so why the spare buffers were inserted is not known. The layout's
constraint copy leaves ``scan_en`` free, and no class here was timed that
way.

Only the functional mode was classified. Under the shift constraints a
buffer without a hold path was met at both levels and corners
(``hold5216`` on an SRAM write data path of the slice, ``hold14567`` at
the top), which the test uses as a bad input, so the shift mode would need
a run that lists such buffers rather than failing. TT was not run, since
both layouts of release 1.0 repaired hold at the slow and fast corners.
The libraries are the kit's, as flat timing reads them, and not sign-off's
own copies of the sequential cells. The test covers neither a report line
that is not understood nor a path that does not show its buffer.
