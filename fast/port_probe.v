`timescale 1ns/1ps

// enables of every register-file wrapper, with the core clock and reset, for fast/port_duty.py
module port_probe;

    reg [1023:0] dump_file;

    initial begin
        if (!$value$plusargs("port_dump=%s", dump_file)) dump_file = "port_duty.vcd";
        $dumpfile(dump_file);
        $dumpvars(0, fec_decoder_tb.dut.clk);
        $dumpvars(0, fec_decoder_tb.dut.core_reset);

        // staging
        $dumpvars(0, fec_decoder_tb.dut.u_staging.u_even.read_enable, fec_decoder_tb.dut.u_staging.u_even.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_staging.u_odd.read_enable, fec_decoder_tb.dut.u_staging.u_odd.write_enable);

        // posterior
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[0].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[0].u_ram.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[1].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[1].u_ram.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[2].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[2].u_ram.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[3].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[3].u_ram.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[4].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[4].u_ram.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[5].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[5].u_ram.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[6].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[6].u_ram.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[7].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[7].u_ram.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[8].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[8].u_ram.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[9].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[9].u_ram.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[10].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_posterior.bank[10].u_ram.write_enable);

        // check memory
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_check.bank[0].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_check.bank[0].u_ram.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_check.bank[1].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_check.bank[1].u_ram.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_check.bank[2].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_check.bank[2].u_ram.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_check.bank[3].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_check.bank[3].u_ram.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_check.bank[4].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_check.bank[4].u_ram.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_check.bank[5].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_check.bank[5].u_ram.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_check.bank[6].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_check.bank[6].u_ram.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_ldpc.u_check.bank[7].u_ram.read_enable, fec_decoder_tb.dut.u_ldpc.u_check.bank[7].u_ram.write_enable);

        // survivor memory
        $dumpvars(0, fec_decoder_tb.dut.u_bcc.u_survivor_memory.u_lower.read_enable, fec_decoder_tb.dut.u_bcc.u_survivor_memory.u_lower.write_enable);
        $dumpvars(0, fec_decoder_tb.dut.u_bcc.u_survivor_memory.u_upper.read_enable, fec_decoder_tb.dut.u_bcc.u_survivor_memory.u_upper.write_enable);
    end

endmodule
