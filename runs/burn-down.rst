Burn-down by class
==================

Each routed pass of the top, by class of miss, with the count and the worst
figure that the pass left. Setup and hold are the sign-off command's flat
figures from its own extraction (setup at the slow corner, hold at the fast
one), slew counts pins over the Liberty limit at the slow corner, and the
clock figures come from the project's clock report (insertion and skew of
core_clk at the slow corner) and the sign-off command's clocks check. A pass
that has not finished gives the flow's own estimates at the stage named,
which are not sign-off figures.

=====================  ==========================  ==========================
Class                  route-3 (commit eb981ac)    route-4, global route
=====================  ==========================  ==========================
setup, core_clk        818 endpoints, -247.4 ps    297 endpoints, -53.1 ps
hold                   -66.9 ps (FF), -40.6 (SS)   -84.0 ps (serdes port nets)
slew                   167 pins, 0.626 ns          not measured
core_clk insertion     652 ps (limit 600)          447 ps at the tree (top)
core_clk skew          215.6 ps (limit 100)        101 ps at the tree (top)
port-register skew     84.9 ps, 54 of 429 over     not measured
                       (limit 47.05)
clock pin slew (TT)    2 pins, 65.4 ps (limit 60)  not measured
hold buffers           11,137 after the tree       5,009 after the tree
size (cells)           69,567 (limit then 54,000)  80,657 (limit 140,000)
=====================  ==========================  ==========================
