// ---------------------------------------------------------------------------
// xcheck_no_reset.f: runs the reset check with no reset pulse
// ---------------------------------------------------------------------------
+reset_ns=0
