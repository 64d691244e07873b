// Link steering and table set index

module pau_steer (
  input  logic [51:6] line_address,
  input  logic [1:0]  hash_sel,
  input  logic [3:0]  link_enable,
  output logic [1:0]  link,
  output logic [6:0]  set
);

  logic [1:0] fold_page;
  logic [1:0] fold_granule;
  logic [1:0] fold_line;
  logic [1:0] hashed_link;
  logic [1:0] next_link;
  logic [1:0] second_link;
  logic [1:0] third_link;

  // Fold the 2-bit groups from bit 12 upward
  always_comb begin
    fold_page = '0;
    for (int group = 12; group < 52; group += 2) begin
      fold_page = fold_page ^ line_address[group +: 2];
    end
  end

  // Add the groups below the page
  assign fold_granule = fold_page ^ line_address[9:8] ^ line_address[11:10];
  assign fold_line = fold_granule ^ line_address[7:6];

  // Select the fold
  always_comb begin
    case (hash_sel)
      2'd0: hashed_link = fold_line;
      2'd1: hashed_link = fold_granule;
      2'd2: hashed_link = fold_page;
      default: hashed_link = line_address[7:6];
    endcase
  end

  // Move up to the next enabled link
  assign next_link = hashed_link + 2'd1;
  assign second_link = hashed_link + 2'd2;
  assign third_link = hashed_link + 2'd3;

  always_comb begin
    if (link_enable[hashed_link]) begin
      link = hashed_link;
    end else if (link_enable[next_link]) begin
      link = next_link;
    end else if (link_enable[second_link]) begin
      link = second_link;
    end else begin
      link = third_link;
    end
  end

  // Fold the tag into the set index
  // Bits 27:21 enter reversed so that four streams at adjacent 2 MB bases
  // land in four different quarters of the sets.
  assign set = line_address[12:6]
             ^ line_address[19:13]
             ^ {line_address[21], line_address[22], line_address[23], line_address[24],
                line_address[25], line_address[26], line_address[27]}
             ^ line_address[34:28]
             ^ line_address[41:35]
             ^ line_address[48:42]
             ^ {4'b0, line_address[51:49]}
             ^ {6'b0, line_address[20]};

endmodule
