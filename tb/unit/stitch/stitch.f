rtl/common/ofi_icg.sv
rtl/common/ofi_ram_256x128.sv
rtl/common/ofi_ram_128x64.sv
tb/cells/ICGx2_ASAP7_75t_R.v
tb/macros/fakeram_256x128.v
tb/macros/fakeram7_128x64.v
rtl/stitch/ofi_stitch_mix.sv
rtl/stitch/ofi_stitch_input.sv
rtl/stitch/ofi_stitch_overlap.sv
rtl/stitch/ofi_stitch_blend.sv
rtl/stitch/ofi_stitch_rows.sv
rtl/stitch/ofi_stitch_upsample.sv
rtl/stitch/ofi_stitch_pack.sv
rtl/stitch/ofi_stitch.sv
tb/unit/stitch/tb_stitch.sv
