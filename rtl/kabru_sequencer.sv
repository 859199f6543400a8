// Level sequencer, issuing block requests in raster order and keeping the vector fields.
module kabru_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // BRACKET
  input  logic        start,
  input  logic [5:0]  frame_width_m1,
  input  logic [5:0]  frame_height_m1,
  output logic [1:0]  level,
  output logic        done,             // every request of the bracket is queued
  output logic        blocks_idle,      // every queued request has its vector

  // IN-FLIGHT QUEUE
  input  logic        queue_room,
  output logic        push,
  output logic [27:0] push_tag,

  // VECTORS
  input  logic        vector_valid,
  input  logic [1:0]  vector_level,

  // FIELD MACROS
  output logic        field_2_read,
  output logic        field_1_read,
  output logic [7:0]  field_read_address,
  output logic        field_2_write,
  output logic        field_1_write,
  output logic [7:0]  field_write_address,
  input  logic [8:0]  field_2_x,
  input  logic [8:0]  field_2_y,
  input  logic [8:0]  field_1_x,
  input  logic [8:0]  field_1_y
);

  typedef enum logic [2:0] {
    IDLE,
    GATE,
    FETCH,
    READ,
    PUSH
  } state_t;

  state_t     state;
  logic [5:0] block_x;
  logic [5:0] block_y;
  logic [7:0] parent_row;       // field word of the first parent in this row
  logic [4:0] in_flight;        // queued blocks without a vector

  // LEVEL SIZES
  logic [5:0] last_x;
  logic [5:0] last_y;
  logic [4:0] parent_width;

  always_comb begin
    case (level)
      2'd2: begin
        last_x = {4'd0, frame_width_m1[5:4]};
        last_y = {4'd0, frame_height_m1[5:4]};
      end
      2'd1: begin
        last_x = {2'd0, frame_width_m1[5:2]};
        last_y = {2'd0, frame_height_m1[5:2]};
      end
      default: begin
        last_x = frame_width_m1;
        last_y = frame_height_m1;
      end
    endcase
  end

  assign parent_width = level == 2'd1 ? {3'd0, frame_width_m1[5:4]} + 5'd1 : {1'd0, frame_width_m1[5:2]} + 5'd1;

  // REQUEST STATE MACHINE
  logic end_of_row;
  logic end_of_level;

  assign end_of_row = block_x == last_x;
  assign end_of_level = end_of_row && block_y == last_y;
  assign push = state == PUSH;
  assign blocks_idle = in_flight == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      level      <= 2'd0;
      done       <= 1'b0;
      block_x    <= 6'd0;
      block_y    <= 6'd0;
      parent_row <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state      <= FETCH;
            level      <= 2'd2;
            done       <= 1'b0;
            block_x    <= 6'd0;
            block_y    <= 6'd0;
            parent_row <= 8'd0;
          end
        end
        GATE: begin
          if (blocks_idle) begin
            state <= FETCH;
            level <= level - 2'd1;
          end
        end
        FETCH: begin
          if (queue_room) begin
            state <= READ;
          end
        end
        READ: begin
          state <= PUSH;
        end
        default: begin    // PUSH
          state   <= FETCH;
          block_x <= block_x + 6'd1;
          if (end_of_row) begin
            block_x <= 6'd0;
            block_y <= block_y + 6'd1;
            if (block_y[1:0] == 2'd3) begin
              parent_row <= parent_row + {3'd0, parent_width};
            end
          end
          if (end_of_level) begin
            block_y    <= 6'd0;
            parent_row <= 8'd0;
            if (level == 2'd0) begin
              state <= IDLE;
              done  <= 1'b1;
            end else begin
              state <= GATE;
            end
          end
        end
      endcase
    end
  end

  // PARENT READ
  // The field read is issued once the queue has room, so that the macro output
  // is taken in the cycle right after the read.
  logic [8:0] parent_x;
  logic [8:0] parent_y;

  assign field_2_read = state == FETCH && queue_room && level == 2'd1;
  assign field_1_read = state == FETCH && queue_room && level == 2'd0;
  assign field_read_address = parent_row + {4'd0, block_x[5:2]};

  always_comb begin
    case (level)
      2'd2: begin
        parent_x = 9'd0;
        parent_y = 9'd0;
      end
      2'd1: begin
        parent_x = field_2_x;
        parent_y = field_2_y;
      end
      default: begin
        parent_x = field_1_x;
        parent_y = field_1_y;
      end
    endcase
  end

  assign push_tag = {parent_y[6:0], parent_x[6:0], block_y, block_x, level};

  // FIELD WRITES
  // Vectors of a level arrive in raster order, so the word address is a
  // counter that restarts with each level.
  assign field_2_write = vector_valid && vector_level == 2'd2;
  assign field_1_write = vector_valid && vector_level == 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_write_address <= 8'd0;
    end else if (start || (state == GATE && blocks_idle)) begin
      field_write_address <= 8'd0;
    end else if (field_2_write || field_1_write) begin
      field_write_address <= field_write_address + 8'd1;
    end
  end

  // BLOCKS IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 5'd0;
    end else begin
      in_flight <= in_flight + {4'd0, push} - {4'd0, vector_valid};
    end
  end

endmodule
