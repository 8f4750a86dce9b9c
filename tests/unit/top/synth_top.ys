# run from the repository root, with the RVT SS libraries of the kit unpacked in build/unit_top/synth
read_liberty -lib build/unit_top/synth/SEQ.lib
read_liberty -lib build/unit_top/synth/SIMPLE_RVT_SS_nldm_211120.lib
read_verilog -lib rtl/tile/qr_tile.v
read_verilog rtl/common/clock_gate.v rtl/common/fp_*.v
read_verilog rtl/top/axi_regs.v rtl/top/qr_sequencer.v rtl/top/distributor.v rtl/top/star.v rtl/top/norm_unit.v rtl/top/turriff_qr.v
hierarchy -check -top turriff_qr
synth -top turriff_qr
stat
flatten
dfflibmap -liberty build/unit_top/synth/SEQ.lib
abc -D 1176 -liberty build/unit_top/synth/SIMPLE_RVT_SS_nldm_211120.lib -liberty build/unit_top/synth/AO_RVT_SS_nldm_211120.lib -liberty build/unit_top/synth/OA_RVT_SS_nldm_211120.lib -liberty build/unit_top/synth/INVBUF_RVT_SS_nldm_220122.lib
opt_clean -purge
tee -o build/unit_top/synth/top_cells.txt stat -liberty build/unit_top/synth/SEQ.lib -liberty build/unit_top/synth/SIMPLE_RVT_SS_nldm_211120.lib -liberty build/unit_top/synth/AO_RVT_SS_nldm_211120.lib -liberty build/unit_top/synth/OA_RVT_SS_nldm_211120.lib -liberty build/unit_top/synth/INVBUF_RVT_SS_nldm_220122.lib
