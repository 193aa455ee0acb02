.. =============================================================================
.. integration_tables.rst : tables of the integration notes
.. =============================================================================

.. Written by scripts/integration_tables.py from the reports of run 41
.. (make integration-tables). Do not edit by hand.

==================================
Region request pruner: tables
==================================

The tables below come from the build of run 41. The integration
notes say how to read them.

1 Clock insertion delay
=======================

Late arrival of ``clk`` at the block's sinks, counted from the ``clk`` pin,
in the functional mode, in ns.

========  =======  ==================  =====  =====  =====  =====
Stepping  Corner   Sinks               Min    Mean   Max    Skew
========  =======  ==================  =====  =====  =====  =====
A         slow     8,093 registers     3.470  3.614  3.712  0.242
A         slow     14 SRAM clock pins  3.475  3.563  3.646  0.170
A         slow     216 port registers  3.531  3.587  3.678  0.147
A         typical  8,093 registers     1.903  1.985  2.056  0.154
A         typical  14 SRAM clock pins  1.919  1.970  2.021  0.102
A         typical  216 port registers  1.958  1.984  2.052  0.095
A         fast     8,093 registers     1.272  1.326  1.379  0.106
A         fast     14 SRAM clock pins  1.281  1.315  1.350  0.069
A         fast     216 port registers  1.307  1.329  1.376  0.069
B         slow     8,093 registers     3.470  3.614  3.712  0.242
B         slow     14 SRAM clock pins  3.475  3.563  3.644  0.169
B         slow     216 port registers  3.531  3.587  3.678  0.147
B         typical  8,093 registers     1.902  1.985  2.056  0.154
B         typical  14 SRAM clock pins  1.919  1.970  2.020  0.102
B         typical  216 port registers  1.957  1.984  2.052  0.095
B         fast     8,093 registers     1.272  1.326  1.379  0.106
B         fast     14 SRAM clock pins  1.281  1.315  1.350  0.068
B         fast     216 port registers  1.306  1.329  1.375  0.069
D         slow     8,093 registers     3.340  3.450  3.604  0.264
D         slow     14 SRAM clock pins  3.332  3.470  3.611  0.279
D         slow     216 port registers  3.340  3.466  3.577  0.237
D         typical  8,093 registers     1.849  1.906  2.021  0.172
D         typical  14 SRAM clock pins  1.856  1.935  2.020  0.164
D         typical  216 port registers  1.868  1.933  2.004  0.136
D         fast     8,093 registers     1.231  1.276  1.362  0.131
D         fast     14 SRAM clock pins  1.249  1.300  1.358  0.109
D         fast     216 port registers  1.252  1.300  1.350  0.098
E         slow     8,202 registers     3.748  3.845  3.984  0.236
E         slow     14 SRAM clock pins  3.723  3.847  3.943  0.220
E         slow     218 port registers  3.750  3.808  3.940  0.190
E         typical  8,202 registers     2.062  2.116  2.219  0.158
E         typical  14 SRAM clock pins  2.058  2.129  2.192  0.134
E         typical  218 port registers  2.069  2.112  2.201  0.131
E         fast     8,202 registers     1.370  1.411  1.483  0.113
E         fast     14 SRAM clock pins  1.375  1.418  1.460  0.086
E         fast     218 port registers  1.385  1.413  1.474  0.088
F         slow     8,202 registers     3.618  3.834  3.986  0.368
F         slow     14 SRAM clock pins  3.748  3.844  3.968  0.220
F         slow     218 port registers  3.769  3.815  3.925  0.156
F         typical  8,202 registers     1.995  2.104  2.201  0.206
F         typical  14 SRAM clock pins  2.066  2.124  2.197  0.131
F         typical  218 port registers  2.076  2.111  2.171  0.094
F         fast     8,202 registers     1.319  1.401  1.466  0.148
F         fast     14 SRAM clock pins  1.375  1.412  1.458  0.083
F         fast     218 port registers  1.385  1.409  1.443  0.058
G         slow     8,202 registers     3.944  4.037  4.179  0.236
G         slow     14 SRAM clock pins  3.864  3.995  4.080  0.215
G         slow     218 port registers  3.952  4.020  4.157  0.206
G         typical  8,202 registers     2.158  2.217  2.284  0.126
G         typical  14 SRAM clock pins  2.106  2.168  2.218  0.113
G         typical  218 port registers  2.163  2.225  2.276  0.113
G         fast     8,202 registers     1.430  1.477  1.523  0.093
G         fast     14 SRAM clock pins  1.392  1.434  1.469  0.077
G         fast     218 port registers  1.436  1.488  1.513  0.077
========  =======  ==================  =====  =====  =====  =====

2 Reset bound shares
====================

The block's share of the one-period bound on each reset wire, at zero input
transition, in ns: the worst of the rising and the falling edge where the
view carries both.

========  =============  =====  =======  =====
Stepping  Pin            Slow   Typical  Fast
========  =============  =====  =======  =====
A         rst_n          1.176  0.578    0.368
A         bx_rst_n       1.197  0.627    0.412
A         s_axi_aresetn  1.126  0.553    0.351
B         rst_n          1.176  0.578    0.368
B         bx_rst_n       1.197  0.627    0.412
B         s_axi_aresetn  1.126  0.553    0.351
D         rst_n          1.203  0.592    0.377
D         bx_rst_n       1.429  0.748    0.487
D         s_axi_aresetn  1.619  0.803    0.513
E         rst_n          0.860  0.424    0.279
E         bx_rst_n       0.672  0.359    0.235
E         s_axi_aresetn  1.015  0.493    0.312
F         rst_n          0.871  0.416    0.267
F         bx_rst_n       0.751  0.395    0.258
F         s_axi_aresetn  1.112  0.534    0.336
G         rst_n          0.954  0.460    0.291
G         bx_rst_n       0.764  0.415    0.275
G         s_axi_aresetn  1.279  0.634    0.404
========  =============  =====  =======  =====

3 Hand-off view checks
======================

Worst slack of each port group, figure and clock pair, in ns, flat block
and view, with the check's verdict at each corner.

3.1 Stepping A at 13.2 ns
-------------------------

=======  ============  =============  =========  =========  =========  =========  ====  ====
Ports    Figure        Clocks         Slow flat  Slow view  Fast flat  Fast view  Slow  Fast
=======  ============  =============  =========  =========  =========  =========  ====  ====
cand_*   input setup   clk            4.450      4.451      6.151      6.152      pass  pass
cand_*   input hold    clk            0.773      0.771      0.214      0.213      pass  pass
obj_*    input setup   clk            3.651      3.652      5.368      5.368      pass  pass
obj_*    input hold    clk            0.750      0.748      0.197      0.196      pass  pass
req_*    output setup  clk            3.121      3.111      6.066      6.063      pass  pass
req_*    output hold   clk            0.450      0.452      0.111      0.112      pass  pass
s_axi_*  input setup   clk_axi        6.670      6.671      10.690     10.690     pass  pass
s_axi_*  input hold    clk_axi        0.566      0.564      0.115      0.115      pass  pass
s_axi_*  output setup  clk            4.137      4.134      5.514      5.512      pass  pass
s_axi_*  output setup  clk_axi        9.697      9.690      11.575     11.573     pass  pass
s_axi_*  output hold   clk            1.119      1.121      0.301      0.301      pass  pass
s_axi_*  output hold   clk_axi        0.764      0.767      0.208      0.209      pass  pass
s_axi_*  reset bound   none           12.001     11.985     12.824     12.819     pass  pass
others   input setup   bx_clk         10.429     10.429     11.579     11.579     pass  pass
others   input setup   clk            3.868      3.870      5.455      5.455      pass  pass
others   input setup   clk to bx_clk  1.341      2.594      4.729      5.200      FAIL  FAIL
others   input hold    bx_clk         0.515      0.515      0.128      0.128      pass  pass
others   input hold    clk            0.570      0.568      0.167      0.166      pass  pass
others   output setup  clk            1.862      1.855      4.748      4.747      pass  pass
others   output hold   clk            1.184      1.186      0.352      0.353      pass  pass
others   reset bound   none           11.950     11.941     12.767     12.767     pass  pass
=======  ============  =============  =========  =========  =========  =========  ====  ====

3.2 Stepping B at 12.7 ns
-------------------------

=======  ============  =============  =========  =========  =========  =========  ====  ====
Ports    Figure        Clocks         Slow flat  Slow view  Fast flat  Fast view  Slow  Fast
=======  ============  =============  =========  =========  =========  =========  ====  ====
cand_*   input setup   clk            4.174      4.175      5.876      5.877      pass  pass
cand_*   input hold    clk            0.774      0.772      0.214      0.214      pass  pass
obj_*    input setup   clk            3.401      3.402      5.118      5.118      pass  pass
obj_*    input hold    clk            0.750      0.748      0.197      0.196      pass  pass
req_*    output setup  clk            2.822      2.812      5.766      5.763      pass  pass
req_*    output hold   clk            0.449      0.452      0.111      0.112      pass  pass
s_axi_*  input setup   clk_axi        6.170      6.171      10.190     10.190     pass  pass
s_axi_*  input hold    clk_axi        0.566      0.564      0.115      0.115      pass  pass
s_axi_*  output setup  clk            3.887      3.884      5.264      5.262      pass  pass
s_axi_*  output setup  clk_axi        9.197      9.190      11.075     11.073     pass  pass
s_axi_*  output hold   clk            1.118      1.120      0.301      0.301      pass  pass
s_axi_*  output hold   clk_axi        0.765      0.767      0.208      0.209      pass  pass
s_axi_*  reset bound   none           11.501     11.485     12.324     12.319     pass  pass
others   input setup   bx_clk         10.429     10.429     11.579     11.579     pass  pass
others   input setup   clk            3.618      3.620      5.205      5.205      pass  pass
others   input setup   clk to bx_clk  1.093      2.346      4.480      4.951      FAIL  FAIL
others   input hold    bx_clk         0.515      0.515      0.128      0.128      pass  pass
others   input hold    clk            0.570      0.568      0.167      0.166      pass  pass
others   output setup  clk            1.614      1.606      4.499      4.497      pass  pass
others   output hold   clk            1.184      1.186      0.352      0.353      pass  pass
others   reset bound   none           11.450     11.441     12.267     12.267     pass  pass
=======  ============  =============  =========  =========  =========  =========  ====  ====

3.3 Stepping B at 12.0 ns
-------------------------

=======  ============  =============  =========  =========  =========  =========  ====  ====
Ports    Figure        Clocks         Slow flat  Slow view  Fast flat  Fast view  Slow  Fast
=======  ============  =============  =========  =========  =========  =========  ====  ====
cand_*   input setup   clk            3.789      3.790      5.491      5.492      pass  pass
cand_*   input hold    clk            0.774      0.772      0.214      0.214      pass  pass
obj_*    input setup   clk            3.051      3.052      4.768      4.768      pass  pass
obj_*    input hold    clk            0.750      0.748      0.197      0.196      pass  pass
req_*    output setup  clk            2.402      2.392      5.346      5.343      pass  pass
req_*    output hold   clk            0.449      0.452      0.111      0.112      pass  pass
s_axi_*  input setup   clk_axi        5.470      5.471      9.490      9.490      pass  pass
s_axi_*  input hold    clk_axi        0.566      0.564      0.115      0.115      pass  pass
s_axi_*  output setup  clk            3.537      3.534      4.914      4.912      pass  pass
s_axi_*  output setup  clk_axi        8.497      8.490      10.375     10.373     pass  pass
s_axi_*  output hold   clk            1.118      1.120      0.301      0.301      pass  pass
s_axi_*  output hold   clk_axi        0.765      0.767      0.208      0.209      pass  pass
s_axi_*  reset bound   none           10.801     10.785     11.624     11.619     pass  pass
others   input setup   bx_clk         10.429     10.429     11.579     11.579     pass  pass
others   input setup   clk            3.268      3.270      4.855      4.855      pass  pass
others   input setup   clk to bx_clk  0.743      1.996      4.130      4.601      FAIL  FAIL
others   input hold    bx_clk         0.515      0.515      0.128      0.128      pass  pass
others   input hold    clk            0.570      0.568      0.167      0.166      pass  pass
others   output setup  clk            1.264      1.256      4.149      4.147      pass  pass
others   output hold   clk            1.184      1.186      0.352      0.353      pass  pass
others   reset bound   none           10.750     10.741     11.567     11.567     pass  pass
=======  ============  =============  =========  =========  =========  =========  ====  ====

3.4 Stepping D at 12.7 ns
-------------------------

=======  ============  ==============  =========  =========  =========  =========  ====  ====
Ports    Figure        Clocks          Slow flat  Slow view  Fast flat  Fast view  Slow  Fast
=======  ============  ==============  =========  =========  =========  =========  ====  ====
cand_*   input setup   clk             4.259      4.260      5.918      5.918      pass  pass
cand_*   input hold    clk             0.582      0.580      0.137      0.137      pass  pass
obj_*    input setup   clk             3.432      3.433      5.151      5.152      pass  pass
obj_*    input hold    clk             0.843      0.842      0.223      0.222      pass  pass
req_*    output setup  clk             3.841      3.833      6.112      6.110      pass  pass
req_*    output hold   clk             0.564      0.566      0.170      0.170      pass  pass
s_axi_*  input setup   clk_axi         6.634      6.635      10.295     10.295     pass  pass
s_axi_*  input hold    clk_axi         0.600      0.600      0.137      0.137      pass  pass
s_axi_*  output setup  clk             3.951      3.949      5.268      5.266      pass  pass
s_axi_*  output setup  clk_axi         9.231      9.224      11.095     11.093     pass  pass
s_axi_*  output hold   clk             0.980      0.981      0.283      0.283      pass  pass
s_axi_*  output hold   clk_axi         0.807      0.808      0.214      0.214      pass  pass
s_axi_*  reset bound   none            11.023     11.013     12.167     12.164     pass  pass
others   input setup   bx_clk          10.317     10.317     11.530     11.530     pass  pass
others   input setup   clk             3.314      3.314      5.095      5.095      pass  pass
others   input setup   clk to clk_axi  3.369      3.370      4.900      4.900      pass  pass
others   input hold    bx_clk          0.603      0.603      0.165      0.165      pass  pass
others   input hold    clk             0.601      0.600      0.159      0.159      pass  pass
others   input hold    clk to clk_axi  1.198      1.197      0.381      0.380      pass  pass
others   output setup  clk             2.345      2.336      4.741      4.738      pass  pass
others   output setup  clk_axi to clk  2.722      2.716      4.878      4.876      pass  pass
others   output hold   clk             1.377      1.378      0.434      0.434      pass  pass
others   output hold   clk_axi to clk  1.923      1.924      0.615      0.616      pass  pass
others   reset bound   none            11.212     11.204     12.193     12.191     pass  pass
=======  ============  ==============  =========  =========  =========  =========  ====  ====

3.5 Derivative E at 12.7 ns
---------------------------

=======  ============  =======  =========  =========  =========  =========  ====  ====
Ports    Figure        Clocks   Slow flat  Slow view  Fast flat  Fast view  Slow  Fast
=======  ============  =======  =========  =========  =========  =========  ====  ====
cand_*   input setup   clk      3.205      3.207      5.491      5.491      pass  pass
cand_*   input hold    clk      0.774      0.772      0.214      0.213      pass  pass
obj_*    input setup   clk      2.933      2.935      4.979      4.979      pass  pass
obj_*    input hold    clk      0.846      0.844      0.246      0.245      pass  pass
req_*    output setup  clk      4.374      4.370      6.284      6.283      pass  pass
req_*    output hold   clk      0.566      0.568      0.142      0.142      pass  pass
s_axi_*  input setup   clk_axi  6.428      6.429      10.213     10.214     pass  pass
s_axi_*  input hold    clk_axi  0.700      0.698      0.162      0.162      pass  pass
s_axi_*  output setup  clk      3.757      3.754      5.232      5.231      pass  pass
s_axi_*  output setup  clk_axi  9.005      9.001      11.008     11.007     pass  pass
s_axi_*  output hold   clk      1.065      1.067      0.274      0.275      pass  pass
s_axi_*  output hold   clk_axi  0.850      0.852      0.237      0.237      pass  pass
s_axi_*  reset bound   none     11.634     11.633     12.370     12.370     pass  pass
others   input setup   bx_clk   9.807      9.806      11.399     11.398     pass  pass
others   input setup   clk      2.858      2.860      4.919      4.920      pass  pass
others   input hold    bx_clk   0.927      0.928      0.258      0.258      pass  pass
others   input hold    clk      0.769      0.767      0.206      0.206      pass  pass
others   output setup  clk      2.614      2.610      4.858      4.857      pass  pass
others   output hold   clk      1.444      1.447      0.445      0.445      pass  pass
others   reset bound   none     11.764     11.763     12.389     12.389     pass  pass
=======  ============  =======  =========  =========  =========  =========  ====  ====

3.6 Stepping F at 12.7 ns
-------------------------

=======  ============  =======  =========  =========  =========  =========  ====  ====
Ports    Figure        Clocks   Slow flat  Slow view  Fast flat  Fast view  Slow  Fast
=======  ============  =======  =========  =========  =========  =========  ====  ====
cand_*   input setup   clk      3.617      3.618      5.668      5.668      pass  pass
cand_*   input hold    clk      0.861      0.860      0.212      0.211      pass  pass
obj_*    input setup   clk      2.337      2.338      4.806      4.807      pass  pass
obj_*    input hold    clk      0.708      0.710      0.175      0.175      pass  pass
req_*    output setup  clk      4.561      4.555      6.332      6.330      pass  pass
req_*    output hold   clk      0.711      0.712      0.213      0.214      pass  pass
s_axi_*  input setup   clk_axi  6.477      6.478      10.338     10.339     pass  pass
s_axi_*  input hold    clk_axi  0.585      0.584      0.137      0.136      pass  pass
s_axi_*  output setup  clk      3.866      3.864      5.261      5.260      pass  pass
s_axi_*  output setup  clk_axi  8.985      8.978      11.001     10.999     pass  pass
s_axi_*  output hold   clk      1.024      1.025      0.288      0.289      pass  pass
s_axi_*  output hold   clk_axi  0.855      0.856      0.240      0.240      pass  pass
s_axi_*  reset bound   none     11.515     11.514     12.339     12.338     pass  pass
others   input setup   bx_clk   9.960      9.959      11.436     11.435     pass  pass
others   input setup   clk      2.747      2.748      4.948      4.949      pass  pass
others   input hold    bx_clk   0.765      0.766      0.207      0.207      pass  pass
others   input hold    clk      0.760      0.759      0.202      0.201      pass  pass
others   output setup  clk      1.889      1.886      4.620      4.619      pass  pass
others   output hold   clk      1.181      1.183      0.380      0.380      pass  pass
others   reset bound   none     11.730     11.728     12.386     12.385     pass  pass
=======  ============  =======  =========  =========  =========  =========  ====  ====

3.7 Stepping G at 12.7 ns
-------------------------

=======  ============  =======  =========  =========  =========  =========  ====  ====
Ports    Figure        Clocks   Slow flat  Slow view  Fast flat  Fast view  Slow  Fast
=======  ============  =======  =========  =========  =========  =========  ====  ====
cand_*   input setup   clk      3.506      3.509      5.606      5.607      pass  pass
cand_*   input hold    clk      0.831      0.828      0.220      0.219      pass  pass
obj_*    input setup   clk      3.009      3.011      5.011      5.011      pass  pass
obj_*    input hold    clk      0.739      0.736      0.195      0.194      pass  pass
req_*    output setup  clk      4.529      4.521      6.305      6.303      pass  pass
req_*    output hold   clk      0.584      0.587      0.184      0.183      pass  pass
s_axi_*  input setup   clk_axi  6.243      6.245      10.173     10.173     pass  pass
s_axi_*  input hold    clk_axi  0.583      0.581      0.133      0.132      pass  pass
s_axi_*  output setup  clk      3.786      3.782      5.239      5.238      pass  pass
s_axi_*  output setup  clk_axi  9.024      9.014      11.050     11.048     pass  pass
s_axi_*  output hold   clk      1.057      1.059      0.282      0.282      pass  pass
s_axi_*  output hold   clk_axi  0.784      0.787      0.230      0.231      pass  pass
s_axi_*  reset bound   none     11.370     11.369     12.278     12.278     pass  pass
others   input setup   bx_clk   9.335      9.335      11.235     11.235     pass  pass
others   input setup   clk      3.458      3.460      5.188      5.188      pass  pass
others   input hold    bx_clk   1.068      1.068      0.309      0.309      pass  pass
others   input hold    clk      0.853      0.850      0.223      0.222      pass  pass
others   output setup  clk      2.558      2.550      4.845      4.844      pass  pass
others   output hold   clk      1.534      1.537      0.465      0.465      pass  pass
others   reset bound   none     11.693     11.692     12.391     12.390     pass  pass
=======  ============  =======  =========  =========  =========  =========  ====  ====
