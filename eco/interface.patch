--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -407,6 +407,11 @@
      - RC
      - 0
      - [15:0] accepted NAKs
+   * - 0x0B
+     - REPLAY_TIMEOUTS
+     - RC
+     - 0
+     - [15:0] replays started by the replay timer, from release 1.1
    * - 0x10
      - FFE_PRE
      - RW
@@ -439,6 +444,14 @@
 NAK or a timeout until the scheduler has caught up with the highest frame sent.
 STATUS bit 7 and TAP_STATUS bit 0 both show the tap engine's ready flag.
 
+REPLAY_TIMEOUTS is present from release 1.1. In release 1.0 the address 0x0B
+is unlisted, so it reads 0 and ignores writes. It counts every timeout that
+starts a replay (section 7.1), and a timeout dropped for an ACK or NAK is not
+counted. The count is made in the core cycle after the one in which the
+timeout is applied, as NAK_COUNT counts in the cycle after the one in which
+the NAK is applied. A write in that later cycle clears the register and the
+count is lost (section 9).
+
 A read takes the register's value one core cycle after the READ packet is
 taken from the back-channel buffer, and queues it with its address. The queue
 holds four responses. A read that finds four responses queued is refused, also
@@ -678,8 +691,9 @@
 5. While CONTROL bit 0 is set, the replay timer counts core cycles while any
    frame sent is not acknowledged. It is cleared when an ACK or NAK is
    applied. 16 x REPLAY_TIMEOUT + 1 cycles after it starts, every frame not
-   acknowledged is resent from base and the timer starts again. A timeout in
-   the cycle in which an ACK or NAK is applied is dropped.
+   acknowledged is resent from base, the timeout counts in REPLAY_TIMEOUTS
+   and the timer starts again. A timeout in the cycle in which an ACK or NAK
+   is applied is dropped and not counted.
 
 The ACK of a frame must be applied within 2.16 us (36 frame times) of the
 frame's last symbol at ``dac_code``, so that a replay at the full eDP rate
@@ -778,8 +792,8 @@
      - No interaction. The swap happens at the start word of the next frame
        that reaches the FIR, whether that is the resent frame or another.
    * - ACK or NAK in the cycle in which the replay timer expires
-     - The ACK or NAK is applied, the timeout is dropped and the timer starts
-       again from 0.
+     - The ACK or NAK is applied, the timeout is dropped without a count in
+       REPLAY_TIMEOUTS, and the timer starts again from 0.
    * - FFE change while the tap engine computes
      - The computation restarts with the new values.
    * - FFE change while a computed set waits for its swap
