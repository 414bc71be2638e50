# The flow leaves scan_en free so that shift paths get hold repair, but every sign-off mode holds it
# by case analysis. Its own paths to the scan enables are never timed there, so setup on them is cut
# here instead of buffering a tree of some 16,000 loads to meet the functional clock.
set_false_path -setup -from [get_ports scan_en]
