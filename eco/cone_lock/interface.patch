--- a/doc/interface.rst	2026-12-25 11:06:47.313418101 +0000
+++ b/doc/interface.rst	2026-12-25 11:06:47.473677512 +0000
@@ -8,6 +8,10 @@
 wherever two requests can meet on one address or resource. The internal design
 is in the specification.
 
+This is the note of revision B (``ssu_cone_lock``), a metal-only change of
+release 1.0 that adds a lock to the cone table (see `Cone-table lock`_).
+Everything else is as in release 1.0.
+
 Ports
 -----
 
@@ -126,11 +130,12 @@
 address     name             reset        fields
 =========== ================ ============ ======================================
 0 to 31     cone entry       0            see below
-32          control          K = 2, hr    [1:0] K-1, [2] rate (0 hr, 1 lr)
+32          control          K = 2, hr,   [1:0] K-1, [2] rate (0 hr, 1 lr),
+                             unlocked     [3] lock (1 locked)
 33 to 63                                  writes are taken and ignored
 =========== ================ ============ ======================================
 
-Bits of the control word above 2 are ignored. Cone entry fields:
+Bits of the control word above 3 are ignored. Cone entry fields:
 
 ====== =========== ============================================================
 bits   field       meaning
@@ -144,6 +149,25 @@
 Registers cannot be read back. ``rst_core_n`` sets them to their reset values,
 and ``rst_bx_n`` leaves them as they are.
 
+Cone-table lock
+~~~~~~~~~~~~~~~
+
+While the lock bit is 1, a configuration write to addresses 0 to 31 is taken
+at ``pkt_ready`` as usual and then dropped, so the cone table keeps its
+entries. Control writes act as before while locked: they set K and the rate
+bit, and they write the lock bit itself, so a control write with bit 3 at 0
+clears the lock. The lock takes effect for every packet after the control write
+that sets it and for none before it, in stream order, as every other register
+does.
+
+Every control write carries the lock bit. A host written for the first release,
+which writes bit 3 as 0, therefore sees that release's behaviour, and it clears
+the lock whenever it writes K or the rate bit. Release 1.0 ignored every bit of
+the control word above 2, so a host that wrote them at random must be changed
+to write bit 3 as 0, or it locks the table by chance. A host that uses the lock must
+set bit 3 in every control write for as long as the table is to stay locked.
+Writes to addresses 33 to 63 are ignored whether the lock is set or not.
+
 Region result
 -------------
 
@@ -202,6 +226,23 @@
                                                the queues are
 control write (K) and requests in flight       K is taken with each request, so only later requests
                                                use the new K
+lock write, then a cone write                  the cone write is dropped, and later requests use
+                                               the old entry
+cone write, then a lock write                  the cone write is taken, and later requests use the
+                                               new entry
+lock write among queued requests               no effect on any request: requests before the lock
+                                               write use the table as the writes before them left
+                                               it, and the lock only stops later cone writes
+control write with the lock bit 0 while        the lock is cleared, and the next cone write in the
+locked (unlock), then a cone write             stream is taken
+control write that changes the rate or K       the new K and rate act as for any control write,
+while locked, with bit 3 at 1                  with the same rate-switch window, and the lock stays
+lock write that also changes the rate bit      the rate-switch window of `Rate switch`_ applies,
+                                               and the lock holds from the first packet after the
+                                               write
+``rst_core_n`` with the lock set               the lock is cleared with the control word, so the
+                                               first cone write after the release is taken
+``rst_bx_n`` with the lock set                 the lock stays set
 two requests for the same crossing or bank     independent, each gets its full result
 one stub inside several windows                it goes to every region whose cone holds it
 request and the intake write of its crossing   requests must name crossings old enough (see `Request
@@ -273,8 +314,9 @@
 ``rst_bx_n``   4 clk_bx     intake stops writing. Crossing counter cleared.
                             Writes resume at the first ``stub_bc0`` after release.
 ``rst_core_n`` 8 clk_lr     packet, queue, engine and output state cleared,
-                            cone table and control word to reset values, core
-                            clock back to ``clk_hr``. Regions in flight are lost.
+                            cone table and control word to reset values (K = 2,
+                            hr, unlocked), core clock back to ``clk_hr``.
+                            Regions in flight are lost.
 ============== ============ ===================================================
 
 While ``rst_core_n`` is low, ``pkt_ready`` and ``frm_valid`` are low, no packet
