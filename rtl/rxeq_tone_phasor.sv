// Slot phasors and NCO frequency

module rxeq_tone_phasor (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [19:0]       nco_freq,
  input  logic              nco_freq_land,
  output logic [19:0]       freq,
  output logic signed [6:0] slot_cos [1:7],
  output logic signed [6:0] slot_sin [1:7]
);

  logic              running;
  logic [2:0]        slot;
  logic [19:0]       slot_phase;
  logic [7:0]        index;
  logic signed [6:0] table_cos;
  logic signed [6:0] table_sin;
  logic signed [6:0] next_cos [1:6];
  logic signed [6:0] next_sin [1:6];

  // Look up the slot phase s f
  assign index = slot_phase[19:12] + {7'd0, slot_phase[11]};

  rxeq_trig_rom u_rom (
    .index     (index),
    .cos_value (table_cos),
    .sin_value (table_sin)
  );

  // Recompute slots 1 to 7, one a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= 3'd0;
    end else if (nco_freq_land) begin
      running <= 1'b1;
      slot <= 3'd1;
    end else if (running) begin
      running <= slot != 3'd7;
      slot <= slot + 3'd1;
    end
  end

  // Step the slot phase by f
  always_ff @(posedge clk) begin
    if (nco_freq_land) begin
      slot_phase <= nco_freq;
    end else if (running) begin
      slot_phase <= slot_phase + nco_freq;
    end
  end

  // Hold slots 1 to 6 until the switch-over
  for (genvar s = 1; s < 7; s++) begin : g_next
    always_ff @(posedge clk) begin
      if (running && slot == 3'(s)) begin
        next_cos[s] <= table_cos;
        next_sin[s] <= table_sin;
      end
    end
  end

  // Switch every slot and the NCO over together. Slot 7 comes straight from the
  // table, so that the switch falls on the eighth edge after the landing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freq <= 20'd0;
      for (int s = 1; s < 8; s++) begin
        slot_cos[s] <= 7'd63;
        slot_sin[s] <= 7'd0;
      end
    end else if (running && slot == 3'd7) begin
      freq <= nco_freq;
      for (int s = 1; s < 7; s++) begin
        slot_cos[s] <= next_cos[s];
        slot_sin[s] <= next_sin[s];
      end
      slot_cos[7] <= table_cos;
      slot_sin[7] <= table_sin;
    end
  end

endmodule
