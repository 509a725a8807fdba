// Reference model of the sector compressor: windows, classify and compress, expand, partial merge
package sbc_model_pkg;

  localparam int SECTOR_BYTES = 32;
  localparam int WINDOW_COUNT = 16;
  localparam int CONFIG_HOLD = 6;
  localparam int CREDIT_START = 8;

  localparam logic [1:0] FORMAT_NONE = 2'b00;
  localparam logic [1:0] FORMAT_E4M3 = 2'b01;
  localparam logic [1:0] FORMAT_E5M2 = 2'b10;
  localparam logic [1:0] FORMAT_BF16 = 2'b11;

  localparam logic [1:0] CLASS_DENSE = 2'b00;
  localparam logic [1:0] CLASS_2OF4 = 2'b01;
  localparam logic [1:0] CLASS_BITMASK = 2'b10;

  localparam logic [1:0] OP_WRITE = 2'b00;
  localparam logic [1:0] OP_MERGE_READ = 2'b01;
  localparam logic [1:0] OP_MERGED_WRITE = 2'b10;
  localparam logic [1:0] OP_CONFIG = 2'b11;

  typedef logic [34:0] sector_address_t;
  typedef logic [255:0] sector_data_t;
  typedef logic [31:0] byte_enable_t;

  typedef struct packed {
    logic enable;
    logic [1:0] format;
    sector_address_t limit;
    sector_address_t base;
  } window_t;

  typedef window_t [WINDOW_COUNT-1:0] window_table_t;

  typedef struct packed {
    logic [1:0] class_code;
    logic [1:0] format;
    logic [5:0] length;
    sector_data_t beat;
  } packed_sector_t;

  // windows

  function automatic window_table_t reset_windows();
    /*verilator no_inline_task*/
    window_table_t table_value;
    for (int w = 0; w < WINDOW_COUNT; w++) begin
      table_value[w] = '0;
    end
    return table_value;
  endfunction

  function automatic logic [95:0] encode_config(logic [3:0] index, logic enable, logic [1:0] format,
                                                sector_address_t base, sector_address_t limit);
    /*verilator no_inline_task*/
    logic [95:0] data;
    data = '0;
    data[3:0] = index;
    data[4] = enable;
    data[6:5] = format;
    data[42:8] = base;
    data[77:43] = limit;
    return data;
  endfunction

  function automatic logic [95:0] encode_keep(logic [3:0] index, logic enable);
    /*verilator no_inline_task*/
    logic [95:0] data;
    data = '0;
    data[3:0] = index;
    data[4] = enable;
    data[7] = 1'b1;
    return data;
  endfunction

  // A keep write (bit 7) changes only the enable bit and takes format and range from the table. Its other
  // field bits must be 0, and a beat with any of them set is dropped like one with a reserved bit set.
  function automatic window_table_t apply_config(window_table_t table_value, logic [95:0] data);
    /*verilator no_inline_task*/
    logic [3:0] index;
    window_t window;
    index = data[3:0];
    if (data[95:78] != '0) begin
      return table_value;
    end
    if (data[7]) begin
      if (data[77:8] != '0 || data[6:5] != '0) begin
        return table_value;
      end
      window = table_value[index];
      window.enable = data[4];
    end else begin
      window.enable = data[4];
      window.format = data[6:5];
      window.base = data[42:8];
      window.limit = data[77:43];
    end
    if (window.enable && !(window.base < window.limit)) begin
      return table_value;
    end
    table_value[index] = window;
    return table_value;
  endfunction

  function automatic logic [1:0] lookup_format(window_table_t table_value, sector_address_t address);
    /*verilator no_inline_task*/
    for (int w = 0; w < WINDOW_COUNT; w++) begin
      if (table_value[w].enable && table_value[w].base <= address && address < table_value[w].limit) begin
        return table_value[w].format;
      end
    end
    return FORMAT_NONE;
  endfunction

  // element access

  function automatic int element_count(logic [1:0] format);
    /*verilator no_inline_task*/
    return (format == FORMAT_BF16) ? 16 : 32;
  endfunction

  function automatic int element_bytes(logic [1:0] format);
    /*verilator no_inline_task*/
    return (format == FORMAT_BF16) ? 2 : 1;
  endfunction

  function automatic logic [15:0] get_element(sector_data_t data, logic [1:0] format, int index);
    /*verilator no_inline_task*/
    if (format == FORMAT_BF16) begin
      return data[16*index +: 16];
    end
    return {8'h00, data[8*index +: 8]};
  endfunction

  function automatic logic [31:0] nonzero_mask(sector_data_t data, logic [1:0] format);
    /*verilator no_inline_task*/
    logic [31:0] mask;
    mask = '0;
    for (int e = 0; e < element_count(format); e++) begin
      mask[e] = (get_element(data, format, e) != 16'h0000);
    end
    return mask;
  endfunction

  // classify and compress

  function automatic packed_sector_t compress(sector_data_t data, logic [1:0] format);
    /*verilator no_inline_task*/
    packed_sector_t result;
    logic [31:0] mask;
    int elements;
    int width;
    int nonzero;
    int groups;
    bit fits_2of4;
    int length_2of4;
    int length_bitmask;
    int position;
    logic [31:0] metadata;

    result.format = format;
    result.class_code = CLASS_DENSE;
    result.length = 6'd32;
    result.beat = data;
    if (format == FORMAT_NONE) begin
      return result;
    end

    elements = element_count(format);
    width = element_bytes(format);
    groups = elements / 4;
    mask = nonzero_mask(data, format);
    nonzero = $countones(mask);
    fits_2of4 = 1'b1;
    for (int g = 0; g < groups; g++) begin
      if ($countones(mask[4*g +: 4]) > 2) begin
        fits_2of4 = 1'b0;
      end
    end
    length_2of4 = 16 + elements / 8;
    length_bitmask = elements / 8 + width * nonzero;

    result.beat = '0;
    metadata = '0;
    position = 0;
    if (fits_2of4) begin
      result.class_code = CLASS_2OF4;
      result.length = 6'(length_2of4);
      for (int g = 0; g < groups; g++) begin
        int kept [2];
        int found;
        found = 0;
        for (int p = 0; p < 4; p++) begin
          if (mask[4*g + p] && found < 2) begin
            kept[found] = p;
            found++;
          end
        end
        if (found == 0) begin
          kept[0] = 0;
          kept[1] = 1;
        end else if (found == 1) begin
          if (kept[0] <= 1) begin
            kept[0] = 0;
            kept[1] = 1;
          end else begin
            kept[1] = kept[0];
            kept[0] = 0;
          end
        end
        metadata[4*g +: 2] = 2'(kept[0]);
        metadata[4*g + 2 +: 2] = 2'(kept[1]);
        for (int k = 0; k < 2; k++) begin
          for (int b = 0; b < width; b++) begin
            result.beat[8*position +: 8] = data[8*(width*(4*g + kept[k]) + b) +: 8];
            position++;
          end
        end
      end
    end else if (length_bitmask < 32) begin
      result.class_code = CLASS_BITMASK;
      result.length = 6'(length_bitmask);
      metadata = mask;
      for (int e = 0; e < elements; e++) begin
        if (mask[e]) begin
          for (int b = 0; b < width; b++) begin
            result.beat[8*position +: 8] = data[8*(width*e + b) +: 8];
            position++;
          end
        end
      end
    end else begin
      result.beat = data;
      return result;
    end
    result.beat[255:224] = metadata;
    return result;
  endfunction

  // expand

  function automatic sector_data_t expand(sector_data_t beat, logic [1:0] class_code, logic [1:0] format);
    /*verilator no_inline_task*/
    sector_data_t data;
    int elements;
    int width;
    int position;
    logic [31:0] metadata;

    if (class_code == CLASS_DENSE || format == FORMAT_NONE) begin
      return beat;
    end
    elements = element_count(format);
    width = element_bytes(format);
    metadata = beat[255:224];
    data = '0;
    position = 0;
    if (class_code == CLASS_2OF4) begin
      for (int g = 0; g < elements / 4; g++) begin
        int kept [2];
        kept[0] = int'(metadata[4*g +: 2]);
        kept[1] = int'(metadata[4*g + 2 +: 2]);
        for (int k = 0; k < 2; k++) begin
          for (int b = 0; b < width; b++) begin
            data[8*(width*(4*g + kept[k]) + b) +: 8] = beat[8*position +: 8];
            position++;
          end
        end
      end
    end else begin
      for (int e = 0; e < elements; e++) begin
        if (metadata[e]) begin
          for (int b = 0; b < width; b++) begin
            data[8*(width*e + b) +: 8] = beat[8*position +: 8];
            position++;
          end
        end
      end
    end
    return data;
  endfunction

  // partial merge

  function automatic sector_data_t merge_bytes(sector_data_t old_data, sector_data_t new_data, byte_enable_t enables);
    /*verilator no_inline_task*/
    sector_data_t result;
    for (int b = 0; b < SECTOR_BYTES; b++) begin
      result[8*b +: 8] = enables[b] ? new_data[8*b +: 8] : old_data[8*b +: 8];
    end
    return result;
  endfunction

  // staging set: XOR of the six 6-bit chunks of {A[34:5], A[1:0]}, leaving out the slice-select bits

  function automatic logic [5:0] staging_set(sector_address_t address);
    /*verilator no_inline_task*/
    logic [35:0] folded;
    logic [5:0] set;
    folded = {4'b0000, address[34:5], address[1:0]};
    set = '0;
    for (int c = 0; c < 6; c++) begin
      set = set ^ folded[6*c +: 6];
    end
    return set;
  endfunction

  // headers

  function automatic logic [47:0] store_out_header(logic [1:0] opcode, sector_address_t address, packed_sector_t sector);
    /*verilator no_inline_task*/
    logic [47:0] header;
    header = '0;
    header[1:0] = opcode;
    header[36:2] = address;
    if (opcode != OP_MERGE_READ) begin
      header[38:37] = sector.class_code;
      header[40:39] = sector.format;
      header[46:41] = sector.length;
    end
    return header;
  endfunction

  function automatic logic [39:0] load_in_header(sector_address_t address, logic [1:0] class_code,
                                                 logic [1:0] format, logic merge_return);
    /*verilator no_inline_task*/
    return {merge_return, format, class_code, address};
  endfunction

  function automatic logic [39:0] load_out_header(sector_address_t address, logic [1:0] format);
    /*verilator no_inline_task*/
    return {3'b000, format, address};
  endfunction

endpackage
