# COVERAGE EXCLUSIONS

# UNUSED STATE CODES
[[coverage.exclude]]
module = "psrx_chest"
text = ["default: begin"]
reason = "state is a 3-bit enum of six values that is reset to IDLE and only ever assigned listed values, so no input reaches codes 6 and 7"

[[coverage.exclude]]
module = "psrx_demapper"
text = ["default: setup_state <= WAIT_SYMBOL;"]
reason = "setup_state is a 3-bit enum of five values that is reset to WAIT_SYMBOL and only ever assigned listed values, so no input reaches codes 5 to 7"

[[coverage.exclude]]
module = "psrx_dematcher_walker"
text = ["default: state <= IDLE;"]
reason = "state is a 2-bit enum of three values that is reset to IDLE and only ever assigned listed values, so no input reaches code 3"

[[coverage.exclude]]
module = "psrx_scheduler"
text = ["default: state <= D_IDLE;"]
reason = "state is a 4-bit enum of eleven values that is reset to D_IDLE and only ever assigned listed values, so no input reaches codes 11 to 15"

[[coverage.exclude]]
module = "psrx_turbo_decoder"
text = ["default: phase <= IDLE;"]
reason = "phase is a 3-bit enum of four values that is reset to IDLE and only ever assigned listed values, so no input reaches codes 4 to 7"

# CONSTANT BOUNDS
[[coverage.exclude]]
module = "psrx_zc_rom"
text = ["default: value = 8'd128;"]
reason = "the table index that psrx_zc_gen forms is either phase[6:0] or 128 minus phase[6:0], so it never exceeds 128, and 0 to 128 each have an item of their own"

[[coverage.exclude]]
module = "psrx_idft_plan"
text = ["10'd12: begin", "10'd24: begin"]
reason = "points is 12 times the prb_count of an accepted descriptor, and the descriptor check refuses prb_count below 3 (cause 2), so transforms of 12 and 24 points are never planned"
