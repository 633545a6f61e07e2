// Register ring station

module ring_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        main_rst_n,

  // Ring ports
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic        ring_in_first,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic        ring_out_first,
  output logic [7:0]  ring_out_data,

  // Held configuration word and its toggle
  output logic        config_toggle,
  output logic        scrub_enable,
  output logic [3:0]  in_order,
  output logic [3:0]  map_out,
  output logic [5:0]  inject_bit_a,
  output logic [5:0]  inject_bit_b,
  output logic        inject_double,
  output logic [1:0]  inject_bank,
  output logic        arm_toggle,
  input  logic        fired_toggle,

  // Counter read handshake
  output logic        read_request,
  output logic [3:0]  read_address,
  input  logic        read_acknowledge,
  input  logic [15:0] read_data
);

  typedef enum logic [1:0] {
    RECEIVE,
    EXECUTE,
    READ,
    SEND
  } state_t;

  localparam logic [15:0] VERSION = 16'h0102;

  state_t          state;
  logic            ready_q;
  logic            out_valid_q;
  logic            in_packet;
  logic [1:0]      byte_count;
  logic [3:0][7:0] packet;
  logic [1:0]      send_index;
  logic [1:0]      send_last;
  logic            accept;
  logic            last_byte;
  logic            write_now;
  logic            armed;
  logic            fired;
  logic            fired_sync;
  logic            fired_seen;
  logic            acknowledge_sync;
  logic            is_response;
  logic            for_us;
  logic            write;
  logic [6:0]      address;
  logic            counter_address;
  logic            known;
  logic [15:0]     register_value;

  // Gate with the synchronized reset, so that both are low in the first cycle of a ring reset
  assign ring_in_ready = ready_q & rst_n;
  assign ring_out_valid = out_valid_q & rst_n;
  assign accept = ring_in_valid & ring_in_ready;

  // A read request is two bytes long, everything else four
  assign last_byte = (byte_count == 2'd3) || (byte_count == 2'd1 && !packet[0][7] && !ring_in_data[7]);

  // Apply a register write on the edge that takes its last byte
  assign write_now = state == RECEIVE && accept && !ring_in_first && in_packet && byte_count == 2'd3 && packet[0] == 8'h00 && write;

  // Decode the held packet
  assign is_response = packet[0][7];
  assign for_us = !is_response && packet[0][6:0] == 7'd0;
  assign write = packet[1][7];
  assign address = packet[1][6:0];
  assign counter_address = address[6:4] == 3'b001;
  assign known = address <= 7'h03 || counter_address;
  assign read_address = address[3:0];

  // Read the ring-side registers
  always_comb begin
    case (address[1:0])
      2'd0: register_value = VERSION;
      2'd1: register_value = {4'd0, map_out, in_order, 3'd0, scrub_enable};
      2'd2: register_value = {2'd0, inject_bit_b, 2'd0, inject_bit_a};
      default: register_value = {7'd0, fired, 2'd0, inject_bank, 2'd0, inject_double, armed};
    endcase
  end

  // Synchronize the toggles from the main domain
  sync_2ff u_fired_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fired_toggle),
    .q     (fired_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (read_acknowledge),
    .q     (acknowledge_sync)
  );

  // Packet handling
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RECEIVE;
      ready_q <= 1'b1;
      in_packet <= 1'b0;
      byte_count <= '0;
      out_valid_q <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data <= '0;
      send_index <= '0;
      send_last <= '0;
      read_request <= 1'b0;
    end else begin
      case (state)
        RECEIVE: begin
          if (accept && ring_in_first) begin
            in_packet <= 1'b1;
            byte_count <= 2'd1;
          end else if (accept && in_packet) begin
            byte_count <= byte_count + 2'd1;
            if (last_byte) begin
              in_packet <= 1'b0;
              ready_q <= 1'b0;
              state <= EXECUTE;
            end
          end
        end

        EXECUTE: begin
          send_last <= (for_us || is_response || write) ? 2'd3 : 2'd1;
          if (!for_us) begin
            state <= SEND;
          end else if (write || !counter_address || !main_rst_n) begin
            state <= SEND;
          end else if (!acknowledge_sync) begin
            read_request <= 1'b1;
            state <= READ;
          end
        end

        READ: begin
          if (!main_rst_n || acknowledge_sync) begin
            read_request <= 1'b0;
            state <= SEND;
          end
        end

        SEND: begin
          if (!out_valid_q) begin
            out_valid_q <= 1'b1;
            ring_out_first <= 1'b1;
            ring_out_data <= packet[0];
            send_index <= '0;
          end else if (ring_out_ready) begin
            ring_out_first <= 1'b0;
            ring_out_data <= packet[send_index + 2'd1];
            if (send_index == send_last) begin
              out_valid_q <= 1'b0;
              ready_q <= 1'b1;
              state <= RECEIVE;
            end else begin
              send_index <= send_index + 2'd1;
            end
          end
        end
      endcase
    end
  end

  // Packet bytes
  always_ff @(posedge clk) begin
    if (state == RECEIVE) begin
      if (accept && ring_in_first) begin
        packet[0] <= ring_in_data;
      end else if (accept && in_packet) begin
        packet[byte_count] <= ring_in_data;
      end
    end

    // Count down the hop, or turn the request into its response
    if (state == EXECUTE) begin
      if (!for_us) begin
        if (!is_response) begin
          packet[0] <= packet[0] - 8'd1;
        end
      end else if (write || !counter_address || !main_rst_n) begin
        packet[0] <= {6'b100000, !known, !main_rst_n};
        if (!known || (!write && counter_address)) begin
          packet[2] <= '0;
          packet[3] <= '0;
        end else if (!write) begin
          packet[2] <= register_value[7:0];
          packet[3] <= register_value[15:8];
        end
      end
    end

    // Take the counter snapshot, or report the main domain in reset
    if (state == READ) begin
      if (!main_rst_n) begin
        packet[0] <= 8'h81;
        packet[2] <= '0;
        packet[3] <= '0;
      end else if (acknowledge_sync) begin
        packet[0] <= 8'h80;
        packet[2] <= read_data[7:0];
        packet[3] <= read_data[15:8];
      end
    end
  end

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_toggle <= 1'b0;
      scrub_enable <= 1'b1;
      in_order <= '0;
      map_out <= '0;
      inject_bit_a <= '0;
      inject_bit_b <= '0;
      inject_double <= 1'b0;
      inject_bank <= '0;
      arm_toggle <= 1'b0;
      armed <= 1'b0;
      fired <= 1'b0;
      fired_seen <= 1'b0;
    end else begin
      fired_seen <= fired_sync;

      // Count a fired injection only against an arm of this ring epoch
      if (fired_sync != fired_seen && armed) begin
        armed <= 1'b0;
        fired <= 1'b1;
      end

      // Register writes
      if (write_now && address >= 7'h01 && address <= 7'h03) begin
        config_toggle <= !config_toggle;
        case (address[1:0])
          2'd1: begin
            scrub_enable <= packet[2][0];
            in_order <= packet[2][7:4];
            map_out <= ring_in_data[3:0];
          end
          2'd2: begin
            inject_bit_a <= packet[2][5:0];
            inject_bit_b <= ring_in_data[5:0];
          end
          default: begin
            inject_double <= packet[2][1];
            inject_bank <= packet[2][5:4];

            // Take no arm while the main domain is seen in reset. The ring sees the end of a
            // main reset later than the banks do, so an arm taken then would reach a bank
            // that is already running while the reset below cleared it here.
            if (packet[2][0] && main_rst_n) begin
              arm_toggle <= !arm_toggle;
              armed <= 1'b1;
              fired <= 1'b0;
            end
          end
        endcase
      end

      // A main reset clears the injection that the bank still holds
      if (!main_rst_n) begin
        armed <= 1'b0;
      end
    end
  end

endmodule
