run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
01-first-placement,detailed placement,-0.898,-3924.0,-0.009,0,,16754,115359
02-placement-after-rtl-timing,detailed placement,-0.222,-348.3,-0.010,0,,16203,106828
03-first-clock-tree,global route (repair stopped),-0.257,-307.3,-0.057,0,,,128341
05-reordered-chains,global route (repair stopped),-0.107,-81.7,-0.068,0,,,125824
06-first-full-pass,detailed placement,-0.054,-25.2,-0.009,,,,110305
07-placement-d5b88db,detailed placement,-0.091,-14.4,-0.009,,,,110311
08-placed-bound,detailed placement,-0.077,-1.99,-0.009,,,,110491
08-placed-bound,clock tree with repair,-0.051,,-0.076,,,,127187
09-full-pass,detailed placement,-0.039,-1.36,-0.008,,,,110262
06-first-full-pass,global route (setup repair),-0.042,-8.4,,0,,,
06-first-full-pass,detailed route and sign-off,-0.084,-9.1,-0.086,0,3,,126054
09-full-pass,clock tree with repair,-0.029,,-0.072,,,,
09-full-pass,global route (setup repair),-0.031,-1.06,,0,,,
09-full-pass,detailed route and sign-off,-0.024,-0.13,-0.072,0,3,,124776
10-make-signoff,detailed placement,-0.011,-0.17,,,,,
10-make-signoff,clock tree with repair,-0.000,,0.013,,,,
10-make-signoff,global route (setup repair),-0.003,-0.67,,0,,,
10-make-signoff,detailed route and sign-off,-0.036,-0.93,-0.022,0,0,18752,128506
11-tree-margins,clock tree with repair,-0.019,,0.015,,,,
11-tree-margins,global route (setup repair),-0.019,-0.093,-0.012,0,,,
11-tree-margins,detailed route and sign-off,-0.019,-0.17,-0.017,0,0,18824,129437
12-eco-incremental,ECO repair on run 11 (own timing; routing stopped),-0.002,-0.002,,,,,
13-gate-clones-east-widths,detailed placement (ideal clocks),-0.167,-63.8,-0.008,,,18223,116787
13-gate-clones-east-widths,clock tree with repair,-0.102,-92.0,-0.030,,,,
15-revised-rtl-placement,detailed placement (ideal clocks),-0.128,-32.7,-0.009,,,19684,125886
15-revised-rtl-placement,clock tree (repair stopped at 180 of 600 iterations),-0.086,-18.8,,,,,
15-revised-rtl-placement,clock tree with full repair (hold stopped; 14625 buffers),-0.036,,-0.073,,,,
16-merged-rtl-placement,detailed placement (ideal clocks),-0.126,-16.07,-0.007,,,,
17-route-memory,global route probe on run 15's tree database (new layer adjustments; no repair),,,,0,,,
18-hold-buffers,detailed placement (ideal clocks),-0.078,-9.98,-0.007,,,19737,126238
18-hold-buffers,clock tree with repair,-0.051,,-0.031,,,22090,141292
18-hold-buffers,global route with repair,-0.062,-0.216,0.001,0,,,
19-pin-plan,detailed placement (ideal clocks),-0.076,-5.13,-0.007,,,19549,123828
20-timing-met-at-global-route,detailed placement (ideal clocks),-0.178,-34.77,-0.008,,,19596,124486
20-timing-met-at-global-route,clock tree with repair,-0.030,,0.014,,,22019,139914
20-timing-met-at-global-route,global route with repair,0.014,0.0,0.003,0,,22054,140318
21-read-queue-flag,detailed placement (ideal clocks),-0.135,-34.87,-0.007,,,,
22-clean-rebuild,detailed placement (ideal clocks),-0.178,-34.77,-0.008,,,,
22-clean-rebuild,clock tree with repair,-0.030,,0.014,,,,
22-clean-rebuild,global route with repair,0.014,0.0,0.003,0,,,
22-clean-rebuild,detailed route after three passes (stopped in the fourth),,,,,6386,,
22-clean-rebuild,first detailed-route pass alone with the core M5 straps at 5.4 um (probe),,,,,32410,,
23-routed-signoff,detailed route and sign-off,-0.002,-0.002,-0.001,0,0,,140329
23-routed-signoff,swap ECO (3 cells) and sign-off slack,0.006,0.0,0.005,0,,,140329
25-tree-port-skew,tree stage (probe from run 22's placement),-0.010,,0.014,,,,
25-tree-port-skew,global route (probe),0.0112,0.0,0.0025,0,,,
24-clean-signoff,detailed route (clean make signoff; equal to run 23),-0.002,-0.002,-0.001,0,0,,140329
24-clean-signoff,swap ECO inside make signoff (3 cells),0.006,0.0,0.005,0,,,140329
26-clean-signoff-tree,tree stage (clean make signoff; equal to run 25),-0.010,,0.014,,,,
26-clean-signoff-tree,global route with repair,0.0112,0.0,0.0025,0,,,
26-clean-signoff-tree,detailed route (7 passes),-0.0218,,0.0002,,0,,
26-clean-signoff-tree,swap ECO (15 cells) and sign-off slack,0.0069,0.0,0.0052,,,,
27-mended-rtl-tree-stage,detailed placement (mended RTL of commit 8ed3003),-0.189,-114.9,-0.0066,,,48503,123453
27-mended-rtl-tree-stage,tree stage (stopped in global routing),-0.0689,,,,,,
28-mended-rtl-signoff,detailed placement (RTL of commit c679dd3),-0.0958,-6.55,-0.0075,,,48503,123646
28-mended-rtl-signoff,global route with repair,0.0187,0.0,0.0004,0,,,
28-mended-rtl-signoff,detailed route pass 1 of a running stage,,,,,7605,,
28-mended-rtl-signoff,detailed route (7 passes),-0.0312,,-0.0188,,0,,
28-mended-rtl-signoff,swap ECO (20 cells; stopped on hold),0.0076,,-0.0188,,,,
29-read-queue-signoff,detailed placement (RTL of commit 8bc0631),-0.0751,-1.91,-0.0069,,,48503,123609
29-read-queue-signoff,global route with repair,-0.0066,-0.0066,0.0013,0,,,
29-read-queue-signoff,detailed route (7 passes),-0.0129,,-0.0026,,0,,
29-read-queue-signoff,buffer ECO (2 hold buffers) and swap ECO (10 cells),0.0053,,0.0056,,0,,
29-read-queue-signoff,sign-off command on the sign-off database (every mode and corner),0.0053,0.0,0.0049,,0,48503,
