Run 39: B0 from run 37's A0, through its global-route stage
===========================================================

Run 39 is ``make b0-groute B0_FROM=/work/clean37/build/flow`` at 4
threads in a clone of ``15ed28c`` (B0's tree balance of run 38), with its
own build folder, on run 37's final A0 netlist, database and scan chain
file, that is A0's frozen netlist after the ECO. It ran beside run 37's
GDS, views and sign-off. This record first said that it was stopped in
the repair steps of its global-route stage; its build folder, read again
in the next session, shows that the stage ended and wrote its database
(``groute.odb``) and its log to the end before the stop. The stage's end
figures are in the table's last rows.

==========================================  ======================  ======================
Figure                                      B0 on a stand-in (38)   B0 on A0's final (39)
==========================================  ======================  ======================
Skew, registers, SS / FF, tree stage,       42.2 / 43.5 ps          85.7 / 35.0 ps
before the balance
Balance buffers                             196                     452 (393 and 59 at the
                                                                    gates, none at the
                                                                    leaves)
Skew, registers, SS / FF, end of the tree   32.4 / 37.0 ps          43.0 / 44.2 ps
stage
Setup / hold, end of the tree stage         --                      +0.4 / +0.1 ps
Scan order against A0's chain file          kept                    kept
Global route                                16 extra iterations,    extra iterations,
                                            8 min, no overflow      12 min, no overflow
Global route wire length                    780,320 um              808,576 um (A0:
                                                                    759,855)
Skew, registers, SS / FF, after global      69.1 / 48.9 ps          106.4 / 72.0 ps
routing, before repair
Macros from the mean, SS, same point        --                      -3.2 to +35.1 ps
Setup / hold, same point                    -51.4 / -30.8 ps        -259.2 / -53.7 ps
Setup (TNS) / hold, end of the stage        -15.7 (-53.6) / +5.8    -113.6 (-5,686.8) /
                                            ps                      +0.5 ps
Skew, registers, SS / FF, end of the stage  69.1 / 45.4 ps          109.7 / 73.4 ps
Port registers from the mean, SS, end       --                      -20.5 to +86.2 ps
==========================================  ======================  ======================

On A0's final netlist the tree comes to B0 with the ECO's Vt balance, which
was tuned on A0's routed parasitics, and with the route stage's and the
ECO's buffers. At the end of the tree stage the balance took the skew to
43.0 / 44.2 ps on placement estimates, but on the global routes it was
106.4 / 72.0 ps, with the latest register at 739.7 ps against a mean of
656.4 ps at SS, and setup was 208 ps worse than on the stand-in before the
stage's repairs. Which registers are late, and which paths fail, is read
in run 41 (r41_b0_balance_on_routes.rst).

What was not checked
--------------------

- The router was not reached, and the congestion after the stage's
  repairs was not read.
- The clock gates and macros that the balance left behind A0's delay
  chains (6 log lines) were not looked at.
- ``make b0-congestion`` was not run.
