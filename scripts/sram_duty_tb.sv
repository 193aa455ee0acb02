// =============================================================================
// sram_duty_tb.sv : testbench wrapper that writes a waveform
// =============================================================================

`timescale 1ns / 1ps

module sram_duty_tb;

    rrp_tb u_bench ();

    string wave_file;

    initial begin
        if (!$value$plusargs("wave=%s", wave_file))
            wave_file = "sram_duty.vcd";
        $dumpfile(wave_file);
        $dumpvars(0, u_bench);
    end

endmodule
