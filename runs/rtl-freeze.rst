RTL freeze
==========

The RTL is frozen at commit 11bd9a1, the last commit that changed ``rtl/``. It carries the two-slot
hit-bitmap read and clear and the shared cut arithmetic, and every run recorded after it was built
from that RTL. After the freeze an RTL change needs a reason from a report, a review or a failing
test, and gets a record here with that reason and the runs it invalidates.

At the freeze the testbench has 12 runs, all passing on the RTL, with 100% of lines and branches
covered (``signoff run signoff/sortie_pcl.toml --only coverage``), and coverage runs in CI. The
first whole sign-off run of the slice (``pcl_slice_signoff``) called for no RTL change: its misses
are in the clock tree, the repair and the tests.
