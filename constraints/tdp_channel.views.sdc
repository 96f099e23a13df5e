# tdp_channel constraints for the hand-off views

# Write the views with no port drivers and scan_en free
# write_timing_model would count a driving cell into every arc, and the top
# brings its own drivers. The scan arcs stay in the model for the top's shift mode.
set ::tdp_views 1
set ::tdp_scan_free 1
source [file join [file dirname [info script]] tdp_channel.func.sdc]
