// Round-trip estimate, retransmit timeout, deadlines and filing target of one event.
module rte_estimator (
  input  logic [15:0] srtt,
  input  logic [15:0] rttvar,
  input  logic [15:0] sample,
  input  logic [13:0] deadline,
  input  logic [2:0]  backoff,
  input  logic [13:0] walker,
  input  logic [13:0] wheel_time,
  input  logic [13:0] rto_min,
  input  logic [12:0] rto_max,
  input  logic [13:0] rto_floor,
  input  logic        queued_filing,
  output logic [15:0] srtt_next,
  output logic [15:0] rttvar_next,
  output logic [2:0]  backoff_next,
  output logic [13:0] deadline_base,
  output logic [13:0] deadline_backoff,
  output logic        passed,
  output logic        target_coarse,
  output logic [7:0]  target_bucket
);

  // SMOOTHED RTT AND VARIANCE
  // srtt + (err >>> 3) equals (sample + 7 srtt) >> 3, and rttvar + ((|err| - rttvar) >>> 2)
  // equals (|err| + 3 rttvar) >> 2, so neither needs the clamp nor a signed shift.
  logic [18:0] srtt_sum;
  logic [16:0] error_up;
  logic [15:0] error_down;
  logic [15:0] error_size;
  logic [17:0] rttvar_sum;

  assign srtt_sum = {3'b000, sample} + {srtt, 3'b000} - {3'b000, srtt};
  assign srtt_next = 16'(srtt_sum >> 3);
  assign error_up = {1'b0, sample} - {1'b0, srtt};
  assign error_down = srtt - sample;
  assign error_size = error_up[16] ? error_down : error_up[15:0];
  assign rttvar_sum = {2'b00, error_size} + {1'b0, rttvar, 1'b0} + {2'b00, rttvar};
  assign rttvar_next = 16'(rttvar_sum >> 2);

  // BASE TIMEOUT
  // A zero RTO_MAX is taken as 1 us so that no filing lands in the bucket being walked.
  logic [13:0] rto_ceiling;
  logic [18:0] spread;
  logic [15:0] rto_raw;
  logic        raw_low;
  logic        raw_high;
  logic        floor_high;
  logic        base_is_min;
  logic        base_is_max;

  assign rto_ceiling = {1'b0, rto_max[12:1], rto_max[0] || rto_max == 13'd0};
  assign spread = {3'b000, srtt} + {1'b0, rttvar, 2'b00};
  assign rto_raw = 16'(spread >> 3);
  assign raw_low = rto_raw < {2'b00, rto_min};
  assign raw_high = rto_raw > {2'b00, rto_ceiling};
  assign floor_high = rto_min > rto_ceiling;
  assign base_is_min = raw_low && !floor_high;
  assign base_is_max = !base_is_min && (raw_low || raw_high);

  // DEADLINE FROM THE BASE TIMEOUT
  // The wheel time is added to each candidate in parallel with the clamp.
  logic [16:0] time_raw_sum;
  logic [13:0] time_plus_raw;
  logic [13:0] time_plus_min;
  logic [13:0] time_plus_max;

  assign time_raw_sum = {wheel_time, 3'b000} + {1'b0, srtt} + {rttvar[14:0], 2'b00};
  assign time_plus_raw = 14'(time_raw_sum >> 3);
  assign time_plus_min = wheel_time + rto_min;
  assign time_plus_max = wheel_time + rto_ceiling;
  assign deadline_base = base_is_min ? time_plus_min : base_is_max ? time_plus_max : time_plus_raw;

  // DEADLINE AFTER A TIMEOUT
  // rto(b) = min(rto_base << b, RTO_MAX), and the shifted value passes RTO_MAX exactly
  // when the unshifted one passes RTO_MAX >> b.
  logic [13:0] ceiling_shifted;
  logic        backoff_large;
  logic [13:0] min_shifted;
  logic [13:0] raw_shifted;

  assign backoff_next = backoff == 3'd7 ? 3'd7 : backoff + 3'd1;
  assign ceiling_shifted = rto_ceiling >> backoff_next;
  assign backoff_large = raw_low ? rto_min > ceiling_shifted : rto_raw > {2'b00, ceiling_shifted};
  assign min_shifted = rto_min << backoff_next;
  assign raw_shifted = rto_raw[13:0] << backoff_next;
  assign deadline_backoff = backoff_large ? time_plus_max
                          : raw_low ? wheel_time + min_shifted
                          : wheel_time + raw_shifted;

  // DEADLINE TEST
  logic [13:0] ahead;

  assign ahead = deadline - wheel_time;
  assign passed = ahead == 14'd0 || ahead[13];

  // FILING TARGET
  // Nothing is filed more than the floor ahead of the walker, so a deadline that a
  // later event brings forward can never lie before the connection's bucket. A passed
  // deadline only reaches here from the start queue, and goes to the next bucket.
  logic [13:0] bucket_ahead;
  logic        use_deadline;
  logic        use_next;
  logic [13:0] target;

  assign bucket_ahead = deadline - walker;
  assign use_deadline = !passed && bucket_ahead < rto_floor;
  assign use_next = passed && queued_filing;
  assign target = use_deadline ? deadline : use_next ? walker + 14'd1 : walker + rto_floor;
  assign target_coarse = use_deadline ? bucket_ahead >= 14'd256 : !use_next && rto_floor >= 14'd256;
  assign target_bucket = target_coarse ? {2'b00, target[13:8]} : target[7:0];

endmodule
