--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -664,9 +664,12 @@
    * - ``lite_rst_n`` alone
      - The ``csr_*`` ready and valid outputs fall as given in Resets, and
        outstanding transactions get no response. The registers return to their
-       reset values, so ``enable`` is 0. An open tile finishes with the
-       configuration copied at its header and drains, and then ``pt_tready``
-       stays low. The counters and STATUS are kept.
+       reset values, ``enable`` at E0 and the others at the next ``lite_clk``
+       edge. In IDLE a beat can be taken up to the first core clock edge after
+       E0, and a header taken then opens its tile with the configuration
+       written before the reset. An open tile finishes with the configuration
+       copied at its header and drains, and then ``pt_tready`` stays low. The
+       counters and STATUS are kept.
    * - First cycle after ``rst_n`` ends
      - ``pt_tready`` is low, so a beat offered then waits for the end of the
        clear and is then taken under the IDLE rule. ``vox_tvalid`` is low.
