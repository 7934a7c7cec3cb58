// ----------------------------------------------------------------------------
// upset_files.f   Sources of the upset testbench
// ----------------------------------------------------------------------------

-f tb/files.f
tb/rdo_core_upset_tb.sv
