.. =============================================================================
.. integration_tables.rst : tables of the integration notes
.. =============================================================================

.. Written by scripts/integration_tables.py from the reports of run 38
.. (make integration-tables). Do not edit by hand.

==================================
Region request pruner: tables
==================================

The tables below come from the build of run 38. The integration
notes say how to read them.

1 Clock insertion delay
=======================

Late arrival of ``clk`` at the block's sinks, counted from the ``clk`` pin,
in the functional mode, in ns.

========  =======  ==================  =====  =====  =====  =====
Stepping  Corner   Sinks               Min    Mean   Max    Skew
========  =======  ==================  =====  =====  =====  =====
A         slow     8,092 registers     3.607  3.712  3.915  0.307
A         slow     14 SRAM clock pins  3.635  3.739  3.867  0.232
A         slow     218 port registers  3.621  3.696  3.911  0.291
A         typical  8,092 registers     1.990  2.046  2.169  0.179
A         typical  14 SRAM clock pins  2.018  2.070  2.143  0.125
A         typical  218 port registers  2.008  2.051  2.169  0.161
A         fast     8,092 registers     1.326  1.366  1.451  0.124
A         fast     14 SRAM clock pins  1.347  1.383  1.431  0.084
A         fast     218 port registers  1.341  1.373  1.451  0.109
B         slow     8,092 registers     3.612  3.712  3.914  0.302
B         slow     14 SRAM clock pins  3.634  3.739  3.866  0.232
B         slow     218 port registers  3.622  3.696  3.911  0.289
B         typical  8,092 registers     1.993  2.046  2.170  0.177
B         typical  14 SRAM clock pins  2.018  2.070  2.143  0.125
B         typical  218 port registers  2.009  2.051  2.170  0.161
B         fast     8,092 registers     1.326  1.366  1.451  0.124
B         fast     14 SRAM clock pins  1.347  1.383  1.431  0.084
B         fast     218 port registers  1.342  1.373  1.451  0.109
D         slow     8,092 registers     3.761  3.903  4.154  0.394
D         slow     14 SRAM clock pins  3.828  3.920  4.024  0.196
D         slow     216 port registers  3.766  3.912  4.043  0.277
D         typical  8,092 registers     2.060  2.136  2.261  0.201
D         typical  14 SRAM clock pins  2.121  2.163  2.228  0.106
D         typical  216 port registers  2.066  2.165  2.237  0.170
D         fast     8,092 registers     1.371  1.421  1.504  0.133
D         fast     14 SRAM clock pins  1.417  1.444  1.493  0.076
D         fast     216 port registers  1.376  1.451  1.504  0.128
E         slow     8,201 registers     3.906  3.979  4.088  0.182
E         slow     14 SRAM clock pins  3.913  3.980  4.081  0.168
E         slow     218 port registers  3.925  3.956  4.029  0.104
E         typical  8,201 registers     2.150  2.187  2.262  0.112
E         typical  14 SRAM clock pins  2.157  2.193  2.256  0.099
E         typical  218 port registers  2.159  2.179  2.227  0.068
E         fast     8,201 registers     1.425  1.457  1.506  0.080
E         fast     14 SRAM clock pins  1.435  1.458  1.493  0.059
E         fast     218 port registers  1.440  1.454  1.482  0.042
F         slow     8,201 registers     3.742  3.846  3.982  0.241
F         slow     14 SRAM clock pins  3.784  3.868  3.962  0.179
F         slow     218 port registers  3.742  3.826  3.976  0.235
F         typical  8,201 registers     2.066  2.117  2.199  0.133
F         typical  14 SRAM clock pins  2.082  2.132  2.180  0.098
F         typical  218 port registers  2.067  2.120  2.194  0.126
F         fast     8,201 registers     1.365  1.410  1.467  0.102
F         fast     14 SRAM clock pins  1.382  1.418  1.451  0.069
F         fast     218 port registers  1.381  1.418  1.456  0.075
G         slow     8,201 registers     4.299  4.400  4.622  0.323
G         slow     14 SRAM clock pins  4.267  4.352  4.444  0.178
G         slow     218 port registers  4.314  4.386  4.604  0.290
G         typical  8,201 registers     2.365  2.427  2.580  0.215
G         typical  14 SRAM clock pins  2.336  2.386  2.431  0.095
G         typical  218 port registers  2.392  2.430  2.569  0.177
G         fast     8,201 registers     1.577  1.619  1.713  0.136
G         fast     14 SRAM clock pins  1.547  1.583  1.608  0.061
G         fast     218 port registers  1.595  1.625  1.706  0.110
========  =======  ==================  =====  =====  =====  =====

2 Reset bound shares
====================

The block's share of the one-period bound on each reset wire, at zero input
transition, in ns: the worst of the rising and the falling edge where the
view carries both.

========  =============  =====  =======  =====
Stepping  Pin            Slow   Typical  Fast
========  =============  =====  =======  =====
A         rst_n          1.184  0.584    0.372
A         bx_rst_n       0.754  0.396    0.259
A         s_axi_aresetn  1.095  0.537    0.341
B         rst_n          1.184  0.584    0.372
B         bx_rst_n       0.754  0.396    0.259
B         s_axi_aresetn  1.095  0.537    0.341
D         rst_n          1.605  0.807    0.518
D         bx_rst_n       0.908  0.477    0.310
D         s_axi_aresetn  1.536  0.759    0.481
E         rst_n          1.103  0.538    0.340
E         bx_rst_n       0.745  0.381    0.245
E         s_axi_aresetn  1.149  0.565    0.358
F         rst_n          0.995  0.481    0.304
F         bx_rst_n       0.516  0.284    0.190
F         s_axi_aresetn  1.150  0.561    0.355
G         rst_n          1.038  0.503    0.318
G         bx_rst_n       0.715  0.386    0.255
G         s_axi_aresetn  1.141  0.558    0.353
========  =============  =====  =======  =====

3 Hand-off view checks
======================

Worst slack of each port group, figure and clock pair, in ns, flat block
and view, with the check's verdict at each corner.

3.1 Stepping A at 13.2 ns
-------------------------

=======  ============  =======  =========  =========  =========  =========  ====  ====
Ports    Figure        Clocks   Slow flat  Slow view  Fast flat  Fast view  Slow  Fast
=======  ============  =======  =========  =========  =========  =========  ====  ====
cand_*   input setup   clk      4.386      4.388      6.137      6.138      pass  pass
cand_*   input hold    clk      0.782      0.780      0.185      0.185      pass  pass
obj_*    input setup   clk      3.190      3.191      5.263      5.263      pass  pass
obj_*    input hold    clk      0.911      0.909      0.233      0.233      pass  pass
req_*    output setup  clk      2.579      2.569      5.890      5.887      pass  pass
req_*    output hold   clk      0.589      0.592      0.170      0.171      pass  pass
s_axi_*  input setup   clk_axi  5.868      5.869      10.467     10.468     pass  pass
s_axi_*  input hold    clk_axi  0.600      0.598      0.135      0.135      pass  pass
s_axi_*  output setup  clk      3.906      3.902      5.415      5.414      pass  pass
s_axi_*  output setup  clk_axi  9.792      9.789      11.599     11.598     pass  pass
s_axi_*  output hold   clk      1.145      1.144      0.382      0.382      pass  pass
s_axi_*  output hold   clk_axi  0.789      0.792      0.224      0.224      pass  pass
s_axi_*  reset bound   none     12.048     12.040     12.839     12.837     pass  pass
others   input setup   bx_clk   10.024     10.024     11.433     11.433     pass  pass
others   input setup   clk      3.982      3.982      5.487      5.487      pass  pass
others   input hold    bx_clk   0.578      0.578      0.152      0.153      pass  pass
others   input hold    clk      0.404      0.402      0.079      0.079      pass  pass
others   output setup  clk      2.161      2.157      4.850      4.849      pass  pass
others   output hold   clk      1.304      1.306      0.404      0.404      pass  pass
others   reset bound   none     11.953     11.943     12.807     12.805     pass  pass
=======  ============  =======  =========  =========  =========  =========  ====  ====

3.2 Stepping B at 12.7 ns
-------------------------

=======  ============  =======  =========  =========  =========  =========  ====  ====
Ports    Figure        Clocks   Slow flat  Slow view  Fast flat  Fast view  Slow  Fast
=======  ============  =======  =========  =========  =========  =========  ====  ====
cand_*   input setup   clk      4.112      4.113      5.862      5.863      pass  pass
cand_*   input hold    clk      0.781      0.780      0.185      0.185      pass  pass
obj_*    input setup   clk      2.943      2.944      5.014      5.014      pass  pass
obj_*    input hold    clk      0.909      0.908      0.233      0.232      pass  pass
req_*    output setup  clk      2.277      2.267      5.589      5.587      pass  pass
req_*    output hold   clk      0.590      0.592      0.170      0.170      pass  pass
s_axi_*  input setup   clk_axi  5.368      5.369      9.967      9.968      pass  pass
s_axi_*  input hold    clk_axi  0.600      0.598      0.135      0.135      pass  pass
s_axi_*  output setup  clk      3.655      3.651      5.165      5.164      pass  pass
s_axi_*  output setup  clk_axi  9.292      9.289      11.099     11.098     pass  pass
s_axi_*  output hold   clk      1.145      1.145      0.382      0.382      pass  pass
s_axi_*  output hold   clk_axi  0.789      0.792      0.224      0.224      pass  pass
s_axi_*  reset bound   none     11.548     11.540     12.339     12.337     pass  pass
others   input setup   bx_clk   10.024     10.024     11.433     11.432     pass  pass
others   input setup   clk      3.732      3.732      5.237      5.237      pass  pass
others   input hold    bx_clk   0.578      0.578      0.152      0.153      pass  pass
others   input hold    clk      0.404      0.402      0.079      0.079      pass  pass
others   output setup  clk      1.907      1.903      4.599      4.598      pass  pass
others   output hold   clk      1.304      1.306      0.404      0.404      pass  pass
others   reset bound   none     11.453     11.443     12.307     12.305     pass  pass
=======  ============  =======  =========  =========  =========  =========  ====  ====

3.3 Stepping B at 12.0 ns
-------------------------

=======  ============  =======  =========  =========  =========  =========  ====  ====
Ports    Figure        Clocks   Slow flat  Slow view  Fast flat  Fast view  Slow  Fast
=======  ============  =======  =========  =========  =========  =========  ====  ====
cand_*   input setup   clk      3.727      3.728      5.477      5.478      pass  pass
cand_*   input hold    clk      0.781      0.780      0.185      0.185      pass  pass
obj_*    input setup   clk      2.593      2.594      4.664      4.664      pass  pass
obj_*    input hold    clk      0.909      0.908      0.233      0.232      pass  pass
req_*    output setup  clk      1.857      1.847      5.169      5.167      pass  pass
req_*    output hold   clk      0.590      0.592      0.170      0.170      pass  pass
s_axi_*  input setup   clk_axi  4.668      4.669      9.267      9.268      pass  pass
s_axi_*  input hold    clk_axi  0.600      0.598      0.135      0.135      pass  pass
s_axi_*  output setup  clk      3.305      3.301      4.815      4.814      pass  pass
s_axi_*  output setup  clk_axi  8.592      8.589      10.399     10.398     pass  pass
s_axi_*  output hold   clk      1.145      1.145      0.382      0.382      pass  pass
s_axi_*  output hold   clk_axi  0.789      0.792      0.224      0.224      pass  pass
s_axi_*  reset bound   none     10.848     10.840     11.639     11.637     pass  pass
others   input setup   bx_clk   10.024     10.024     11.433     11.432     pass  pass
others   input setup   clk      3.382      3.382      4.887      4.887      pass  pass
others   input hold    bx_clk   0.578      0.578      0.152      0.153      pass  pass
others   input hold    clk      0.404      0.402      0.079      0.079      pass  pass
others   output setup  clk      1.557      1.553      4.249      4.248      pass  pass
others   output hold   clk      1.304      1.306      0.404      0.404      pass  pass
others   reset bound   none     10.753     10.743     11.607     11.605     pass  pass
=======  ============  =======  =========  =========  =========  =========  ====  ====

3.4 Stepping D at 12.7 ns
-------------------------

=======  ============  ==============  =========  =========  =========  =========  ====  ====
Ports    Figure        Clocks          Slow flat  Slow view  Fast flat  Fast view  Slow  Fast
=======  ============  ==============  =========  =========  =========  =========  ====  ====
cand_*   input setup   clk             3.947      3.957      5.855      5.857      pass  pass
cand_*   input hold    clk             0.729      0.720      0.133      0.131      pass  pass
obj_*    input setup   clk             3.287      3.297      5.116      5.118      pass  pass
obj_*    input hold    clk             0.717      0.705      0.165      0.163      pass  pass
req_*    output setup  clk             3.706      3.687      6.066      6.060      pass  pass
req_*    output hold   clk             0.466      0.477      0.162      0.164      pass  pass
s_axi_*  input setup   clk_axi         6.371      6.381      10.263     10.265     pass  pass
s_axi_*  input hold    clk_axi         0.632      0.621      0.133      0.131      pass  pass
s_axi_*  output setup  clk             3.904      3.891      5.258      5.253      pass  pass
s_axi_*  output setup  clk_axi         9.263      9.246      11.126     11.121     pass  pass
s_axi_*  output hold   clk             0.941      0.953      0.262      0.265      pass  pass
s_axi_*  output hold   clk_axi         0.741      0.753      0.205      0.207      pass  pass
s_axi_*  reset bound   none            11.110     11.102     12.200     12.199     pass  pass
others   input setup   bx_clk          9.920      9.920      11.398     11.398     pass  pass
others   input setup   clk             3.600      3.610      5.261      5.263      pass  pass
others   input setup   clk to clk_axi  3.270      3.281      4.883      4.886      pass  pass
others   input hold    bx_clk          0.605      0.605      0.158      0.158      pass  pass
others   input hold    clk             0.676      0.664      0.163      0.160      pass  pass
others   input hold    clk to clk_axi  1.138      1.126      0.330      0.327      pass  pass
others   output setup  clk             2.803      2.786      4.883      4.879      pass  pass
others   output setup  clk_axi to clk  3.060      3.043      5.000      4.995      pass  pass
others   output hold   clk             1.199      1.210      0.421      0.423      pass  pass
others   output hold   clk_axi to clk  1.784      1.795      0.561      0.564      pass  pass
others   reset bound   none            11.037     11.028     12.162     12.159     pass  pass
=======  ============  ==============  =========  =========  =========  =========  ====  ====

3.5 Derivative E at 12.7 ns
---------------------------

=======  ============  =======  =========  =========  =========  =========  ====  ====
Ports    Figure        Clocks   Slow flat  Slow view  Fast flat  Fast view  Slow  Fast
=======  ============  =======  =========  =========  =========  =========  ====  ====
cand_*   input setup   clk      4.008      4.011      5.793      5.793      pass  pass
cand_*   input hold    clk      0.824      0.821      0.218      0.217      pass  pass
obj_*    input setup   clk      3.462      3.465      5.155      5.155      pass  pass
obj_*    input hold    clk      0.835      0.833      0.241      0.241      pass  pass
req_*    output setup  clk      4.542      4.538      6.378      6.375      pass  pass
req_*    output hold   clk      0.600      0.602      0.170      0.169      pass  pass
s_axi_*  input setup   clk_axi  5.239      5.241      9.971      9.972      pass  pass
s_axi_*  input hold    clk_axi  0.548      0.545      0.131      0.131      pass  pass
s_axi_*  output setup  clk      3.831      3.827      5.268      5.265      pass  pass
s_axi_*  output setup  clk_axi  8.929      8.922      10.971     10.969     pass  pass
s_axi_*  output hold   clk      0.911      0.914      0.262      0.262      pass  pass
s_axi_*  output hold   clk_axi  0.854      0.857      0.240      0.240      pass  pass
s_axi_*  reset bound   none     11.470     11.469     12.315     12.314     pass  pass
others   input setup   bx_clk   9.648      9.648      11.359     11.359     pass  pass
others   input setup   clk      3.048      3.050      5.021      5.021      pass  pass
others   input hold    bx_clk   0.882      0.882      0.251      0.251      pass  pass
others   input hold    clk      0.530      0.528      0.146      0.145      pass  pass
others   output setup  clk      2.224      2.217      4.720      4.718      pass  pass
others   output hold   clk      1.197      1.199      0.373      0.374      pass  pass
others   reset bound   none     11.537     11.536     12.339     12.338     pass  pass
=======  ============  =======  =========  =========  =========  =========  ====  ====

3.6 Stepping F at 12.7 ns
-------------------------

=======  ============  =======  =========  =========  =========  =========  ====  ====
Ports    Figure        Clocks   Slow flat  Slow view  Fast flat  Fast view  Slow  Fast
=======  ============  =======  =========  =========  =========  =========  ====  ====
cand_*   input setup   clk      3.465      3.467      5.599      5.600      pass  pass
cand_*   input hold    clk      0.751      0.749      0.221      0.221      pass  pass
obj_*    input setup   clk      2.601      2.603      4.881      4.881      pass  pass
obj_*    input hold    clk      0.819      0.817      0.238      0.237      pass  pass
req_*    output setup  clk      4.691      4.687      6.388      6.386      pass  pass
req_*    output hold   clk      0.588      0.591      0.163      0.163      pass  pass
s_axi_*  input setup   clk_axi  5.525      5.527      10.028     10.029     pass  pass
s_axi_*  input hold    clk_axi  0.619      0.616      0.135      0.134      FAIL  pass
s_axi_*  output setup  clk      4.080      4.076      5.342      5.340      pass  pass
s_axi_*  output setup  clk_axi  9.151      9.144      11.050     11.048     pass  pass
s_axi_*  output hold   clk      0.843      0.846      0.211      0.212      pass  pass
s_axi_*  output hold   clk_axi  0.822      0.824      0.228      0.228      pass  pass
s_axi_*  reset bound   none     11.495     11.494     12.326     12.325     pass  pass
others   input setup   bx_clk   10.264     10.264     11.521     11.521     pass  pass
others   input setup   clk      3.446      3.448      5.157      5.158      pass  pass
others   input hold    bx_clk   0.701      0.702      0.190      0.190      pass  pass
others   input hold    clk      0.673      0.671      0.192      0.191      pass  pass
others   output setup  clk      2.637      2.629      4.876      4.875      pass  pass
others   output hold   clk      1.222      1.225      0.373      0.373      pass  pass
others   reset bound   none     11.599     11.597     12.361     12.360     pass  pass
=======  ============  =======  =========  =========  =========  =========  ====  ====

3.7 Stepping G at 12.7 ns
-------------------------

=======  ============  =======  =========  =========  =========  =========  ====  ====
Ports    Figure        Clocks   Slow flat  Slow view  Fast flat  Fast view  Slow  Fast
=======  ============  =======  =========  =========  =========  =========  ====  ====
cand_*   input setup   clk      3.397      3.398      5.570      5.570      pass  pass
cand_*   input hold    clk      0.752      0.750      0.222      0.222      pass  pass
obj_*    input setup   clk      2.105      2.106      4.689      4.689      pass  pass
obj_*    input hold    clk      0.825      0.824      0.239      0.239      pass  pass
req_*    output setup  clk      4.575      4.566      6.373      6.370      pass  pass
req_*    output hold   clk      0.607      0.608      0.150      0.149      pass  pass
s_axi_*  input setup   clk_axi  6.214      6.215      10.157     10.157     pass  pass
s_axi_*  input hold    clk_axi  0.805      0.804      0.204      0.204      FAIL  pass
s_axi_*  output setup  clk      3.753      3.750      5.238      5.235      pass  pass
s_axi_*  output setup  clk_axi  9.218      9.210      11.070     11.068     pass  pass
s_axi_*  output hold   clk      0.996      0.997      0.281      0.282      pass  pass
s_axi_*  output hold   clk_axi  0.799      0.800      0.224      0.225      pass  pass
s_axi_*  reset bound   none     11.507     11.506     12.328     12.328     pass  pass
others   input setup   bx_clk   9.948      9.947      11.439     11.439     pass  pass
others   input setup   clk      3.517      3.518      5.174      5.174      pass  pass
others   input hold    bx_clk   0.909      0.910      0.264      0.264      pass  pass
others   input hold    clk      0.643      0.643      0.180      0.179      pass  pass
others   output setup  clk      2.680      2.674      4.881      4.880      pass  pass
others   output hold   clk      1.510      1.512      0.460      0.460      pass  pass
others   reset bound   none     11.608     11.607     12.363     12.362     pass  pass
=======  ============  =======  =========  =========  =========  =========  ====  ====
