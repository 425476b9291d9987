# ----------------------------------------------------------------------------
# layout.mk  functional ECO on the routed frozen top
# ----------------------------------------------------------------------------
