`timescale 1ns/1ps

// port beats and the core's busy state, for the power windows of fast/power_modes.py
module mode_probe;

    reg [1023:0] dump_file;

    initial begin
        if (!$value$plusargs("mode_dump=%s", dump_file)) dump_file = "mode_probe.vcd";
        $dumpfile(dump_file);
        $dumpvars(0, fec_decoder_tb.clk, fec_decoder_tb.rst_n, fec_decoder_tb.dut.core_reset);
        $dumpvars(0, fec_decoder_tb.llr_valid, fec_decoder_tb.llr_ready, fec_decoder_tb.llr_last);
        $dumpvars(0, fec_decoder_tb.out_valid, fec_decoder_tb.out_ready, fec_decoder_tb.out_last);
        $dumpvars(0, fec_decoder_tb.dut.core_busy, fec_decoder_tb.dut.ldpc_idle, fec_decoder_tb.dut.bcc_idle);
        $dumpvars(0, fec_decoder_tb.dut.ingress_busy, fec_decoder_tb.dut.packer_busy);
    end

endmodule
