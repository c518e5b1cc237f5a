# Coverage exclusions of the two-slice top level

[[coverage.exclude]]
module = "xsp_slice_status"
text = ["if (overrun_now) begin"]
reason = "The top deals a slice every second frame at one beat in four cycles at most, so a slice's frames end at least 4,096 cycles apart, and a frame is processed in under 3,000 cycles. No frame can end while the previous one is busy or the input buffer is reserved."

[[coverage.exclude]]
module = "xsp_slice_load"
text = ["end else if (accepted) begin"]
reason = "The load clock runs only on a beat or in reset, and the top deals every frame whole from its first beat, so no beat arrives outside an open frame."

[[coverage.exclude]]
module = "xsp_slice_operand"
text = ["end else if (quotient < -17'sd32768) begin"]
reason = "Half of a 17-bit value rounded is at least -32768, so the negative limit is never exceeded."

[[coverage.exclude]]
module = "xsp_slice_sequencer"
text = ["if (start) begin"]
reason = "The sequencer clock is gated off in the idle phase unless start or reset is high, and scan_en, which forces the gate open, is low outside scan shift."

[[coverage.exclude]]
module = "xsp_quarter_wave"
text = ["default: value = 16'd0;"]
reason = "The twiddle loader folds every index onto 0 to 128 before the table."

[[coverage.exclude]]
module = "xsp_reg_core"
text = ["default: begin"]
reason = "No input leads to the three unused state codes."

[[coverage.exclude]]
module = "xsp_slice_butterfly"
text = ["end else if (value[34]) begin : wide_negative"]
reason = "In saturate32 neither arm can be reached from a frame, only from the unknown state at power-on. A butterfly value shifted by 16 always fits, and a product part is A.re B.re + A.im B.im or A.im B.re - A.re B.im of 16-bit X_AM and X_PM parts, which lies between -(2^31 - 2^15) and 2^31. Only the real part reaches 2^31, at PROD_SHIFT 0 and with all four parts at -32768, so one spectrum would have to be -32768 - j32768 in some bin. X_PM.im is rne(Z[m].re - Z[k].re, 1) with m from 257 to 511, which the last stage forms with the twiddle 0x7FFF, so it is at least -32767. X_AM = -32768 - j32768 needs Z[k] = -32768 - j32768 for k from 1 to 255, since bin 0 has X_AM.im = 0. No twiddle part exceeds 32767, so a rotated difference has re + im >= -65534, and an output with re + im <= -65535 is a sum of two outputs of the stage before, one of them with re + im <= -65535. Both inputs of a sum are sums or both are rotated differences, so the chain is a sum in all nine stages, which is index 0 and bin 0."

[[coverage.exclude]]
module = "xsp_reg_host"
text = ["state_q <= reg_req ? ACK : IDLE;"]
reason = "The IDLE arm needs reg_req low while the clk_reg half waits for the core, which the handshake forbids before reg_ack rises. rst_reg_n resets this half, and rst_core_n moves it from WAIT to IDLE before a done can be seen, so a request let go of in a reset never reaches this line. The ACK arm is taken by every access."
