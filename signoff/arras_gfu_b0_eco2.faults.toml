# PLANTED FAULTS
# The faults of the frozen design, planted in the frozen files, from which make builds the ECO's patched
# copy again, ECO 1's own, planted in its RTL patch, which ECO 2's copy takes first, and one of ECO 2,
# planted in its RTL patch.
[[fault]]
name = "axi_reset_commit_guard"
patch = "tests/cases/axi_reset_commit_guard.patch"
build = "make eco-source VARIANT=b0_eco2"
fails = "bench:run/test=axi_reset"

[[fault]]
name = "xprop_bvalid_without_reset"
patch = "tests/cases/xprop_bvalid_without_reset.patch"
command = "make xprop VARIANT=b0_eco2"
says = "s_axi_bvalid is X"

[[fault]]
name = "xprop_dispatch_valid_without_reset"
patch = "tests/cases/xprop_dispatch_valid_without_reset.patch"
command = "make xprop VARIANT=b0_eco2"
says = "rf_result_valid is X"

[[fault]]
name = "axi_reset_read_kept"
patch = "tests/cases/axi_reset_read_kept.patch"
build = "make eco-source VARIANT=b0_eco2"
fails = "bench:run/test=axi_reset"

[[fault]]
name = "core_reset_read_kept"
patch = "tests/cases/core_reset_read_kept.patch"
build = "make eco-source VARIANT=b0_eco2"
fails = "bench:run/test=core_reset"

[[fault]]
name = "core_reset_ready_late"
patch = "tests/cases/core_reset_ready_late.patch"
build = "make eco-source VARIANT=b0_eco2"
fails = "bench:run/test=core_reset"

[[fault]]
name = "read_before_write"
patch = "tests/cases/read_before_write.patch"
build = "make eco-source VARIANT=b0_eco2"
fails = "bench:run/test=table_busy"

[[fault]]
name = "read_window_after_commit"
patch = "tests/cases/read_window_after_commit.patch"
build = "make eco-source VARIANT=b0_eco2"
fails = "bench:run/test=table_busy"

[[fault]]
name = "table_window_short"
patch = "tests/cases/table_window_short.patch"
build = "make eco-source VARIANT=b0_eco2"
fails = "bench:run/test=table_busy"

[[fault]]
name = "lane_valid_p3_stuck"
patch = "tests/cases/lane_valid_p3_stuck.patch"
command = "make reset-state VARIANT=b0_eco2"
says = "lane valids"

[[fault]]
name = "eco1_clear_without_strobe"
patch = "tests/cases/eco1_clear_without_strobe.patch"
build = "make eco-source VARIANT=b0_eco2"
fails = "bench:run/test=status_write"

[[fault]]
name = "eco2_poly0_reset_bit_lost"
patch = "tests/cases/eco2_poly0_reset_bit_lost.patch"
build = "make eco-source VARIANT=b0_eco2"
fails = "bench:run/test=poly_reset"
