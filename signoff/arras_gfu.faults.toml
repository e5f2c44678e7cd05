# PLANTED FAULTS
# Each bug that a bench case or an own check was written to catch, so that every whole run shows the
# test still catching it.
[[fault]]
name = "axi_reset_commit_guard"
patch = "tests/cases/axi_reset_commit_guard.patch"
fails = "bench:run/test=axi_reset"

[[fault]]
name = "xprop_bvalid_without_reset"
patch = "tests/cases/xprop_bvalid_without_reset.patch"
command = "make xprop"
says = "s_axi_bvalid is X"

[[fault]]
name = "xprop_dispatch_valid_without_reset"
patch = "tests/cases/xprop_dispatch_valid_without_reset.patch"
command = "make xprop"
says = "rf_result_valid is X"

[[fault]]
name = "axi_reset_read_kept"
patch = "tests/cases/axi_reset_read_kept.patch"
fails = "bench:run/test=axi_reset"

[[fault]]
name = "core_reset_read_kept"
patch = "tests/cases/core_reset_read_kept.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "core_reset_ready_late"
patch = "tests/cases/core_reset_ready_late.patch"
fails = "bench:run/test=core_reset"

[[fault]]
name = "read_before_write"
patch = "tests/cases/read_before_write.patch"
fails = "bench:run/test=table_busy"

[[fault]]
name = "read_window_after_commit"
patch = "tests/cases/read_window_after_commit.patch"
fails = "bench:run/test=table_busy"

[[fault]]
name = "table_window_short"
patch = "tests/cases/table_window_short.patch"
fails = "bench:run/test=table_busy"

[[fault]]
name = "lane_valid_p3_stuck"
patch = "tests/cases/lane_valid_p3_stuck.patch"
command = "make reset-state"
says = "lane valids"
