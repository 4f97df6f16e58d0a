rtl/common/ofi_sync.sv
rtl/common/ofi_rst_sync.sv
rtl/top/ofi_skid.sv
rtl/top/ofi_tile_fifo.sv
rtl/top/ofi_collect.sv
rtl/top/ofi_dispatch.sv
rtl/top/ofi_core_stats.sv
rtl/top/ofi_cfg_cross.sv
rtl/top/ofi_read_cross.sv
rtl/top/ofi_event_cross.sv
rtl/top/ofi_apb_regs.sv
rtl/top/ofi_top.sv
tb/unit/top/tb_top.sv
