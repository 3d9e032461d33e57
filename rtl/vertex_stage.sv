// Vertex staging between the stream port and the triangle-constant unit.
// We parse the stream into triangles and write each accepted one into the next
// of four RAM halves, taken in the order A0, B0, A1, B1 over two staging RAMs.
// The read-out sends the oldest staged triangle pair-major on a registered bus
// and has priority, so the stream only writes a RAM that is not being read.
// Configuration copies are applied between triangles as the port sees them.

module vertex_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        vtx_valid,
  output logic        vtx_ready,
  input  logic [63:0] vtx_data,
  input  logic        vtx_last,
  input  logic        vtx_first,
  input  logic        cfg_update,
  input  logic        cfg_enable,
  input  logic [5:0]  cfg_tag_limit,
  output logic        applied_configured,
  output logic [5:0]  applied_tag_limit,
  output logic        format_error,
  output logic        stage_avail,
  output logic [5:0]  stage_count,
  input  logic        stage_start,
  output logic        rd_valid,
  output logic [1:0]  rd_vertex,
  output logic [4:0]  rd_pair,
  output logic [63:0] rd_data,
  output logic        rd_last,
  output logic        busy
);

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_BODY,
    PARSE_DISCARD
  } parse_state_t;

  // input buffer
  logic        main_valid;
  logic [63:0] main_data;
  logic        main_last;
  logic        main_first;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_first;
  logic        port_at_header;
  logic        main_clk;
  logic        skid_clk;

  // parser
  parse_state_t parse_state;
  logic [5:0]   beat_index;
  logic [5:0]   final_beat;
  logic [5:0]   triangle_count;
  logic [1:0]   write_half;

  // staged halves
  logic [3:0]   half_occupied;
  logic [5:0]   half_count [4];

  // read-out
  logic         read_active;
  logic [1:0]   read_half;
  logic [1:0]   read_pointer;
  logic [1:0]   read_vertex;
  logic [4:0]   read_pair;
  logic [4:0]   read_stride;
  logic [4:0]   read_final_pair;
  logic         fetch_valid;
  logic         fetch_ram;
  logic [1:0]   fetch_vertex;
  logic [4:0]   fetch_pair;
  logic         fetch_last;
  logic         read_clk;

  // configuration
  logic         pending_update;
  logic         pending_enable;
  logic [5:0]   pending_tag_limit;
  logic         applied_enable;

  // staging RAM ports
  logic [1:0]   ram_rd_en;
  logic [1:0]   ram_wr_en;
  logic [6:0]   ram_addr [2];
  logic [63:0]  ram_rdata [2];

  // Beat handshake
  logic accept;
  logic take;
  logic main_free;
  logic load_main;
  logic load_skid;
  logic write_allowed;
  logic write_beat;

  assign accept = vtx_valid & vtx_ready;
  assign write_allowed = !half_occupied[write_half] && !(read_active && read_half[0] == write_half[0]);
  assign take = main_valid && (parse_state != PARSE_BODY || write_allowed);
  assign main_free = !main_valid || take;
  assign load_main = main_free && (skid_valid || accept);
  assign load_skid = !main_free && accept;
  assign write_beat = take && parse_state == PARSE_BODY;

  // Header decode
  logic [5:0] header_count;
  logic       count_legal;
  logic [4:0] header_pairs;
  logic [5:0] header_final_beat;

  assign header_count = main_data[5:0];
  assign count_legal = header_count != 6'd0 && header_count <= 6'd32;
  assign header_pairs = 5'((header_count + 6'd4) >> 1);
  assign header_final_beat = {1'b0, header_pairs} + {header_pairs, 1'b0} - 6'd1;

  // Beat checks
  // A header beat must carry vtx_first and a body beat must not. This is what drops the rest of a triangle
  // that the source keeps sending after a core reset alone.
  logic final_reached;
  logic staged;
  logic header_error;
  logic body_error;

  assign final_reached = beat_index == final_beat;
  assign staged = write_beat && final_reached && main_last && !main_first;
  assign header_error = take && parse_state == PARSE_HEADER && (main_last || !count_legal || !main_first);
  assign body_error = write_beat && (final_reached != main_last || main_first);

  // Read-out step
  logic read_done;
  logic [4:0] start_stride;

  assign read_done = read_active && read_vertex == 2'd2 && read_pair == read_final_pair;
  assign start_stride = 5'((half_count[read_pointer] + 6'd4) >> 1);

  // Port side
  // The ready register looks one beat ahead, so it is computed from next-cycle
  // state: the skid slot, the header position and the applied configuration.
  logic skid_valid_next;
  logic header_next;

  assign skid_valid_next = !main_free && (skid_valid || accept);
  assign header_next = accept ? vtx_last : port_at_header;

  // Configuration application
  // A copy is applied once the port has taken the last beat of a triangle, so
  // that enable = 0 refuses the very next header even when it follows at once.
  logic apply;
  logic enable_next;
  logic configured_next;

  assign apply = pending_update && header_next;
  assign enable_next = apply ? pending_enable : applied_enable;
  assign configured_next = apply || applied_configured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vtx_ready <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      port_at_header <= 1'b1;
    end else begin
      vtx_ready <= !skid_valid_next && configured_next && (enable_next || !header_next);
      main_valid <= !main_free || skid_valid || accept;
      skid_valid <= skid_valid_next;
      port_at_header <= header_next;
    end
  end

  // Beat registers
  clock_gate u_gate_main (
    .clk     (clk),
    .enable  (load_main),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  clock_gate u_gate_skid (
    .clk     (clk),
    .enable  (load_skid),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : vtx_data;
    main_last <= skid_valid ? skid_last : vtx_last;
    main_first <= skid_valid ? skid_first : vtx_first;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= vtx_data;
    skid_last <= vtx_last;
    skid_first <= vtx_first;
  end

  // Parser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_state <= PARSE_HEADER;
      write_half <= 2'd0;
      format_error <= 1'b0;
    end else begin
      format_error <= header_error || body_error;
      if (take) begin
        case (parse_state)
          PARSE_HEADER: begin
            if (main_last) begin
              parse_state <= PARSE_HEADER;
            end else if (count_legal && main_first) begin
              parse_state <= PARSE_BODY;
            end else begin
              parse_state <= PARSE_DISCARD;
            end
          end
          PARSE_BODY: begin
            if (main_last) begin
              parse_state <= PARSE_HEADER;
            end else if (final_reached || main_first) begin
              parse_state <= PARSE_DISCARD;
            end
          end
          default: begin
            if (main_last) begin
              parse_state <= PARSE_HEADER;
            end
          end
        endcase
      end
      if (staged) begin
        write_half <= write_half + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && parse_state == PARSE_HEADER) begin
      triangle_count <= header_count;
      final_beat <= header_final_beat;
      beat_index <= 6'd0;
    end else if (write_beat) begin
      beat_index <= beat_index + 6'd1;
    end
  end

  // Staged halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_occupied <= 4'b0000;
    end else begin
      for (int h = 0; h < 4; h++) begin
        if (staged && write_half == 2'(h)) begin
          half_occupied[h] <= 1'b1;
        end else if (read_done && read_half == 2'(h)) begin
          half_occupied[h] <= 1'b0;
        end
      end
    end
  end

  logic count_clk;

  clock_gate u_gate_count (
    .clk     (clk),
    .enable  (staged),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (staged) begin
      half_count[write_half] <= triangle_count;
    end
  end

  assign stage_avail = half_occupied[read_pointer] && !read_active;
  assign stage_count = half_count[read_pointer];

  // Read-out sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_pointer <= 2'd0;
    end else begin
      if (stage_start) begin
        read_active <= 1'b1;
        read_pointer <= read_pointer + 2'd1;
      end else if (read_done) begin
        read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_start) begin
      read_half <= read_pointer;
      read_stride <= start_stride;
      read_final_pair <= start_stride - 5'd1;
      read_vertex <= 2'd0;
      read_pair <= 5'd0;
    end else if (read_active) begin
      if (read_vertex == 2'd2) begin
        read_vertex <= 2'd0;
        read_pair <= read_pair + 5'd1;
      end else begin
        read_vertex <= read_vertex + 2'd1;
      end
    end
  end

  // RAM access
  // Address of (vertex v, pair j) is half * 64 + v * P + j. The stream writes
  // beats in arrival order, which is the same as a running index.
  logic [5:0] read_offset;
  logic [6:0] read_addr;
  logic [6:0] write_addr;

  always_comb begin
    case (read_vertex)
      2'd0: read_offset = {1'b0, read_pair};
      2'd1: read_offset = {1'b0, read_pair} + {1'b0, read_stride};
      default: read_offset = {1'b0, read_pair} + {read_stride, 1'b0};
    endcase
  end

  assign read_addr = {read_half[1], read_offset};
  assign write_addr = {write_half[1], beat_index};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ram_rd_en[m] = read_active && read_half[0] == 1'(m);
      ram_wr_en[m] = write_beat && write_half[0] == 1'(m);
      ram_addr[m] = ram_rd_en[m] ? read_addr : write_addr;
    end
  end

  sram_128x64 u_ram_a (
    .clk   (clk),
    .rst_n (rst_n),
    .rd_en (ram_rd_en[0]),
    .wr_en (ram_wr_en[0]),
    .addr  (ram_addr[0]),
    .wdata (main_data),
    .rdata (ram_rdata[0])
  );

  sram_128x64 u_ram_b (
    .clk   (clk),
    .rst_n (rst_n),
    .rd_en (ram_rd_en[1]),
    .wr_en (ram_wr_en[1]),
    .addr  (ram_addr[1]),
    .wdata (main_data),
    .rdata (ram_rdata[1])
  );

  // Read-out bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      fetch_valid <= read_active;
      rd_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_ram <= read_half[0];
    fetch_vertex <= read_vertex;
    fetch_pair <= read_pair;
    fetch_last <= read_done;
    rd_vertex <= fetch_vertex;
    rd_pair <= fetch_pair;
    rd_last <= fetch_last;
  end

  clock_gate u_gate_read (
    .clk     (clk),
    .enable  (fetch_valid),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= fetch_ram ? ram_rdata[1] : ram_rdata[0];
  end

  // Configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_update <= 1'b0;
      applied_configured <= 1'b0;
      applied_enable <= 1'b1;
      applied_tag_limit <= 6'd32;
    end else begin
      if (cfg_update) begin
        pending_update <= 1'b1;
      end else if (apply) begin
        pending_update <= 1'b0;
      end
      if (apply) begin
        applied_configured <= 1'b1;
        applied_enable <= pending_enable;
        applied_tag_limit <= pending_tag_limit;
      end
    end
  end

  // The configuration inputs are held by the register block only around the
  // update pulse, so they are captured then and never sampled later.
  always_ff @(posedge clk) begin
    if (cfg_update) begin
      pending_enable <= cfg_enable;
      pending_tag_limit <= cfg_tag_limit;
    end
  end

  assign busy = main_valid || skid_valid || parse_state != PARSE_HEADER || (|half_occupied) || read_active || fetch_valid || rd_valid;

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(stage_start && !stage_avail));
  assert property (@(posedge clk) disable iff (!rst_n) !(accept && skid_valid));

endmodule
