// ============================================================================
// burgee_pf_functions.vh : priority and hash functions shared by the units
// ============================================================================

// Included inside a module body. The module declares the localparam
// PRIORITY_WIDTH ahead of the include, and the priority functions take that
// width.

// ============================================================================
// Priority
// ============================================================================

// lowest set bit, one-hot
function [PRIORITY_WIDTH-1:0] lowest_one;
  input [PRIORITY_WIDTH-1:0] vector;
  integer k;
  reg     seen;
  begin
    seen = 1'b0;
    for (k = 0; k < PRIORITY_WIDTH; k = k + 1) begin
      lowest_one[k] = vector[k] && !seen;
      seen          = seen || vector[k];
    end
  end
endfunction

// pointer bit and every bit above it
function [PRIORITY_WIDTH-1:0] at_or_above;
  input [PRIORITY_WIDTH-1:0] pointer;
  integer k;
  reg     seen;
  begin
    seen = 1'b0;
    for (k = 0; k < PRIORITY_WIDTH; k = k + 1) begin
      seen           = seen || pointer[k];
      at_or_above[k] = seen;
    end
  end
endfunction

// index of the lowest set bit, 0 when none is set
function [$clog2(PRIORITY_WIDTH)-1:0] lowest_index;
  input [PRIORITY_WIDTH-1:0] vector;
  integer k;
  begin
    lowest_index = {$clog2(PRIORITY_WIDTH){1'b0}};
    for (k = PRIORITY_WIDTH - 1; k >= 0; k = k - 1)
      if (vector[k])
        lowest_index = k[$clog2(PRIORITY_WIDTH)-1:0];
  end
endfunction

// ============================================================================
// Hashes
// ============================================================================

// bank, set and tag of a line, in that order from bit 0. The bank and set
// fold in every bit of the line, so that lines on a power-of-two stride
// spread over the banks, and the tag and set give back the whole fold.
function [20:0] metadata_index;
  input [41:0] line;
  reg   [20:0] fold;
  begin
    fold                 = line[20:0] ^ line[41:21];
    metadata_index[2:0]  = fold[2:0] ^ fold[5:3] ^ fold[8:6] ^ fold[11:9] ^ fold[14:12] ^ fold[17:15] ^ fold[20:18];
    metadata_index[10:3] = fold[10:3] ^ fold[20:13];
    metadata_index[20:11] = fold[20:11];
  end
endfunction

// class of a PC
function [5:0] class_of;
  input [15:0] pc;
  begin
    class_of = pc[5:0] ^ pc[11:6] ^ {2'b00, pc[15:12]};
  end
endfunction
