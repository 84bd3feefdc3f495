yosys -import

# Cell count by unit, from a synthesis that keeps the hierarchy. The flow's
# own synthesis is flat and keeps unit names on registers only.
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty -lib $stdcell
foreach size {512x64 256x64 256x48} {
  read_liberty -lib $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

read_slang {*}$::env(RTL_FILES) --top dhz --keep-hierarchy
hierarchy -top dhz
synth -top dhz
dfflibmap -liberty $stdcell
abc -liberty $stdcell
opt_clean
tee -o $::env(UNIT_CELLS) stat -liberty $stdcell
