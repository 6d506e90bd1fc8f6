rtl/pwt_lane_pkg.sv
tests/engine/engine_smoke_pkg.sv
rtl/common/pwt_fifo.sv
rtl/common/pwt_sync.sv
rtl/common/pwt_reset_sync.sv
rtl/common/pwt_clock_gate.sv
tests/engine/ICGx1_ASAP7_75t_L.sv
tests/engine/TIEHIx1_ASAP7_75t_L.sv
tests/engine/TIELOx1_ASAP7_75t_L.sv
tests/engine/lane_standin.sv
rtl/engine/pwt_engine_reset.sv
rtl/engine/pwt_broadcast.sv
rtl/engine/pwt_output_credit.sv
rtl/engine/pwt_merge_column.sv
rtl/engine/pwt_merge.sv
rtl/engine/pwt_merge_output.sv
rtl/engine/pwt_ring_side.sv
rtl/engine/pwt_engine_revision.sv
rtl/engine/pwt_ring_core.sv
rtl/engine/pwt_config_spine.sv
rtl/engine/pwt_engine.sv
tests/engine/engine_smoke_tb.sv
