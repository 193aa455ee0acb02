// =============================================================================
// sram_duty.vlt : trace scopes of the SRAM duty waveform
// =============================================================================

`verilator_config

// bench clock and edge counter, and every SRAM wrapper with its macro and gates
tracing_off -scope "*"
tracing_on  -scope "sram_duty_tb.u_bench" -levels 1
tracing_on  -scope "*.u_sram*"
tracing_on  -scope "*.u_table*"
