Run 24: make signoff from a clean checkout, with the swap ECO in it
===================================================================

Run 24 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit 5919458 (frozen RTL of commit de99553), in a worktree whose build
folder started empty. It is the first whole level with the routing
schedule of commit 8fff225 and with the swap ECO inside ``make signoff``:
the flow to GDS in build/flow, ``make eco-swap`` into build/signoff-db,
then the sign-off command on build/signoff-db (10 cores, in the
background) beside the hand-off views and then the own checks on the same
database. The clock tree changes of commit 3965de0 (run 25) came later and
are not in it. The machine had 15 cores and 48 GB; 24 GB of swap space was
added outside the project before the run. Run 25's tree stage and global
routing shared the cores with it from 02:42 to 04:40, and slowed its
global routing and the first routing pass.

1 Flow to global routing
------------------------

Started at 01:39. Stage times on 7 threads (from the flow's logs):
synthesis 7 min, floorplan 1.5 min, global placement 11.5 min, the rest of
placement 3.5 min, the tree stage 26 min and global routing with its
repair 37 min. The databases after placement, the tree stage and global
routing are identical, byte for byte (sha1), to run 22's, which was built
from the same flow inputs on the same thread count in another folder.

2 Detailed routing
------------------

The first pass gave run 23's 37,245 markers in 54.7 minutes (run 23: 35.5;
this one shared the cores with run 25).

3 State
-------

This record was written while the run went on; its later stages are in
the next update of this record or of the README.
