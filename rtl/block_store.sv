// Block store

module block_store
  import srr_pkg::*;
(
  input  logic                                                  clk,
  input  logic                                                  core_rst_n,
  input  logic                                                  scan_en,
  input  logic                                                  dict_read_valid,
  input  logic [VERSION_BITS-1:0]                               dict_read_version,
  output logic                                                  dict_read_grant,
  output logic [BLOCK_BITS-1:0]                                 dict_read_data,
  input  logic                                                  dict_write_valid,
  input  logic [VERSION_BITS-1:0]                               dict_write_version,
  input  logic [BLOCK_BITS-1:0]                                 dict_write_data,
  output logic                                                  dict_write_grant,
  input  logic [ENGINES-1:0][FETCH_LANES-1:0]                   fetch_valid,
  input  logic [ENGINES-1:0][FETCH_LANES-1:0][VERSION_BITS-1:0] fetch_version,
  input  logic [ENGINES-1:0]                                    fetch_older,
  output logic [ENGINES-1:0][FETCH_LANES-1:0]                   fetch_grant,
  output logic [ENGINES-1:0][FETCH_LANES-1:0]                   fill_valid,
  output logic [ENGINES-1:0][FETCH_LANES-1:0][BLOCK_BITS-1:0]   fill_data
);

  localparam int BANKS = 4;
  localparam int HALF_BITS = BLOCK_BITS / 2;

  function automatic logic [1:0] bank_of(input logic [VERSION_BITS-1:0] version);
    return version[1:0] ^ version[3:2] ^ version[5:4] ^ version[7:6] ^ version[9:8];
  endfunction

  // Banks of the dictionary's requests
  logic [1:0]              dict_read_bank;
  logic [1:0]              dict_write_bank;

  assign dict_read_bank = bank_of(dict_read_version);
  assign dict_write_bank = bank_of(dict_write_version);

  // Engines send their versions in bank form, with the bank in bits [1:0]
  localparam int PORTS = ENGINES * FETCH_LANES;

  logic [PORTS-1:0]                   port_valid;
  logic [PORTS-1:0][VERSION_BITS-1:0] port_version;

  assign port_valid = fetch_valid;
  assign port_version = fetch_version;

  // Ports waiting on one version share its read. Each pair of ports is compared once.
  logic [PORTS-1:0][PORTS-1:0] equal;
  logic [PORTS-1:0][PORTS-1:0] same_version;

  for (genvar i = 0; i < PORTS; i++) begin : g_same
    for (genvar j = 0; j < PORTS; j++) begin : g_other
      if (i < j) begin : g_compare
        assign equal[i][j] = port_version[i] == port_version[j];
      end else begin : g_mirror
        assign equal[i][j] = (i == j) ? 1'b1 : equal[j][i];
      end

      assign same_version[i][j] = port_valid[j] & equal[i][j];
    end
  end

  // Banks
  logic [BANKS-1:0][ENGINES-1:0]    bank_grant;
  logic [BANKS-1:0][PORTS-1:0]      bank_port;
  logic [BANKS-1:0][PORTS-1:0]      bank_pick;
  logic [BANKS-1:0]                 bank_write;
  logic [BANKS-1:0][BLOCK_BITS-1:0] bank_read_data;
  logic [BANKS-1:0][BLOCK_BITS-1:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                  dict_read_here;
    logic                  dict_write_here;
    logic [ENGINES-1:0]    request;
    logic                  engine_read;
    logic [7:0]            engine_address;
    logic                  enable;
    logic                  write_select;
    logic [7:0]            address;
    logic                  read_done;
    logic                  data_gclk;
    logic [BLOCK_BITS-1:0] data;

    assign dict_read_here = dict_read_valid & (dict_read_bank == b);
    assign dict_write_here = dict_write_valid & (dict_write_bank == b);

    for (genvar i = 0; i < PORTS; i++) begin : g_port
      assign bank_port[b][i] = port_valid[i] & (port_version[i][1:0] == b);
    end

    for (genvar e = 0; e < ENGINES; e++) begin : g_request
      assign request[e] = |bank_port[b][e * FETCH_LANES +: FETCH_LANES];
    end

    // An engine whose two fetches wait on this bank gets both in turn, the older first
    logic [ENGINES-1:0] again;

    for (genvar e = 0; e < ENGINES; e++) begin : g_pair
      localparam int LOW = e * FETCH_LANES;

      assign again[e] = &bank_port[b][LOW +: FETCH_LANES];
      assign bank_pick[b][LOW] = bank_port[b][LOW] & ~(bank_port[b][LOW + 1] & fetch_older[e]);
      assign bank_pick[b][LOW + 1] = bank_port[b][LOW + 1] & ~bank_pick[b][LOW];
    end

    // Dictionary read, then engines, then dictionary write
    bank_arbiter u_arbiter (
      .clk        (clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .hold       (dict_read_here),
      .again      (again),
      .request    (request),
      .grant      (bank_grant[b])
    );

    assign engine_read = |request;
    assign bank_write[b] = dict_write_here & ~dict_read_here & ~engine_read;
    assign enable = dict_read_here | engine_read | dict_write_here;

    always_comb begin
      engine_address = '0;
      for (int i = 0; i < PORTS; i++) begin
        engine_address = engine_address | (port_version[i][VERSION_BITS-1:2] & {8{bank_grant[b][i / FETCH_LANES] & bank_pick[b][i]}});
      end
    end

    // Address by the same priority. The arbiter grants nothing during a dictionary read, so the
    // three sources merge in one AND-OR.
    assign write_select = ~dict_read_here & ~engine_read;
    assign address = engine_address | (dict_write_version[VERSION_BITS-1:2] & {8{write_select}})
                     | (dict_read_version[VERSION_BITS-1:2] & {8{dict_read_here}});

    sram_256x128 u_low (
      .clk        (clk),
      .enable     (enable),
      .write      (bank_write[b]),
      .address    (address),
      .write_data (dict_write_data[HALF_BITS-1:0]),
      .read_data  (bank_read_data[b][HALF_BITS-1:0])
    );

    sram_256x128 u_high (
      .clk        (clk),
      .enable     (enable),
      .write      (bank_write[b]),
      .address    (address),
      .write_data (dict_write_data[BLOCK_BITS-1:HALF_BITS]),
      .read_data  (bank_read_data[b][BLOCK_BITS-1:HALF_BITS])
    );

    // Bank register, loaded after engine reads only
    always_ff @(posedge clk) begin
      read_done <= engine_read & ~dict_read_here;
    end

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      (read_done),
      .test_enable (scan_en),
      .gated_clk   (data_gclk)
    );

    always_ff @(posedge data_gclk) begin
      data <= bank_read_data[b];
    end

    assign bank_data[b] = data;
  end

  // Grants, for the port at the granted bank and every port waiting on its version
  logic [PORTS-1:0] winner;
  logic [PORTS-1:0] port_grant;

  always_comb begin
    winner = '0;
    for (int i = 0; i < PORTS; i++) begin
      for (int b = 0; b < BANKS; b++) begin
        winner[i] = winner[i] | (bank_grant[b][i / FETCH_LANES] & bank_pick[b][i]);
      end
    end
  end

  for (genvar i = 0; i < PORTS; i++) begin : g_grant
    assign port_grant[i] = port_valid[i] & (|(winner & same_version[i]));
  end

  assign fetch_grant = port_grant;

  assign dict_read_grant = dict_read_valid;
  assign dict_write_grant = |bank_write;

  // Return crossbar of one path for each lane, two cycles after the grant, with the bank selects
  // held one-hot
  logic [PORTS-1:0]            granted;
  logic [PORTS-1:0]            port_fill_valid;
  logic [PORTS-1:0][BANKS-1:0] read_bank;
  logic [PORTS-1:0][BANKS-1:0] fill_bank;
  logic [PORTS-1:0][BLOCK_BITS-1:0] port_fill_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      granted <= '0;
      port_fill_valid <= '0;
    end else begin
      granted <= port_grant;
      port_fill_valid <= granted;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PORTS; i++) begin
      read_bank[i] <= BANKS'(1) << port_version[i][1:0];
    end
    fill_bank <= read_bank;
  end

  always_comb begin
    for (int i = 0; i < PORTS; i++) begin
      port_fill_data[i] = '0;
      for (int b = 0; b < BANKS; b++) begin
        port_fill_data[i] = port_fill_data[i] | (bank_data[b] & {BLOCK_BITS{fill_bank[i][b]}});
      end
    end
  end

  assign fill_valid = port_fill_valid;
  assign fill_data = port_fill_data;

  // Dictionary reads take the macro outputs directly
  logic [BANKS-1:0] dict_bank;

  always_ff @(posedge clk) begin
    dict_bank <= BANKS'(1) << dict_read_bank;
  end

  always_comb begin
    dict_read_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      dict_read_data = dict_read_data | (bank_read_data[b] & {BLOCK_BITS{dict_bank[b]}});
    end
  end

endmodule
