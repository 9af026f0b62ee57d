// Frames and expected events of the receive path

package receive_tb_pkg;

  typedef enum int {
    TOKEN_HEADER,
    TOKEN_MALFORMED,
    TOKEN_CREDIT,
    TOKEN_END
  } token_kind_e;

  typedef struct {
    token_kind_e kind;
    int          position;
    bit [39:0]   key;
    int          start_prb;
    int          num_prb;
    int          comp;
    int          frame_id;
    int          filter;
    int          direction;
  } token_t;

  class receive_section;
    int section_id;
    int start_prb;
    int num_prb;
    int comp = 'h91;
    byte unsigned prb_bytes[$][28];

    function new(int section_id, int start_prb, int num_prb, int comp = 'h91);
      this.section_id = section_id;
      this.start_prb  = start_prb;
      this.num_prb    = num_prb;
      this.comp       = comp;
      for (int p = 0; p < num_prb; p++) begin
        byte unsigned prb[28];
        int kind = $urandom_range(0, 3);
        prb[0] = 8'($urandom_range(0, 15));
        for (int b = 1; b < 28; b++) begin
          case (kind)
            0: prb[b] = 8'h00;
            1: prb[b] = 8'hFF;
            default: prb[b] = 8'($urandom);
          endcase
          if ($urandom_range(0, 3) == 0) prb[b] = 8'($urandom);
        end
        prb_bytes.push_back(prb);
      end
    endfunction
  endclass

  class receive_frame;
    // Fields as sent
    bit   vlan;
    int   ethertype = 'hAEFE;
    int   inner_type = 'hAEFE;
    int   revision = 1;
    int   concatenation = 0;
    int   message_type = 0;
    int   size_adjust;
    int   size_override = -1;
    int   eaxc;
    int   direction;
    int   version = 1;
    int   filter;
    int   frame_id;
    int   subframe;
    int   slot;
    int   symbol;
    int   truncate_to = -1;
    int   padding;
    bit   tuser;
    bit   empty_last;
    receive_section sections[$];

    // Built frame
    byte unsigned data[$];
    int   tag;

    // Expected outcome
    bit     inactive;
    bit     other;
    token_t header_tokens[$];
    token_t prb_tokens[$];
    byte unsigned credited[$][28];
    bit     credited_first[$];

    // Read log: core cycle and tick of each word read
    longint read_cycle[$];
    longint read_tick[$];

    function void add_section(int section_id, int start_prb, int num_prb, int comp = 'h91);
      receive_section section = new(section_id, start_prb, num_prb, comp);
      sections.push_back(section);
    endfunction

    function void put16(int value);
      data.push_back(8'(value >> 8));
      data.push_back(8'(value));
    endfunction

    function int payload_size();
      int size = 8;
      foreach (sections[i]) size += 6 + 28 * sections[i].num_prb;
      if (size_override >= 0) return size_override;
      return size + size_adjust;
    endfunction

    function void build();
      data.delete();
      for (int i = 0; i < 6; i++) data.push_back(8'($urandom));
      for (int i = 0; i < 6; i++) data.push_back(8'($urandom));
      if (vlan) begin
        put16('h8100);
        put16($urandom_range(0, 'hFFFF));
        put16(inner_type);
      end else begin
        put16(ethertype);
      end
      data.push_back(8'((revision << 4) | concatenation));
      data.push_back(8'(message_type));
      put16(payload_size());
      put16(eaxc);
      put16($urandom_range(0, 'hFFFF));
      data.push_back(8'((direction << 7) | ((version & 7) << 4) | (filter & 15)));
      data.push_back(8'(frame_id));
      put16(((subframe & 15) << 12) | ((slot & 63) << 6) | (symbol & 63));
      foreach (sections[i]) begin
        receive_section section = sections[i];
        put16(((section.section_id & 'hFFF) << 4) | ($urandom_range(0, 3) << 2) | ((section.start_prb >> 8) & 3));
        data.push_back(8'(section.start_prb));
        data.push_back(8'(section.num_prb));
        data.push_back(8'(section.comp));
        data.push_back(8'($urandom));
        for (int p = 0; p < section.num_prb; p++) begin
          for (int b = 0; b < 28; b++) data.push_back(section.prb_bytes[p][b]);
        end
      end
      for (int i = 0; i < padding; i++) data.push_back(8'($urandom));
      if (truncate_to >= 0) begin
        while (data.size() > truncate_to) void'(data.pop_back());
      end
    endfunction

    function int eth_end();
      return vlan ? 18 : 14;
    endfunction

    // A frame may end with a beat that holds no byte
    function int words();
      return (data.size() + 7) / 8 + (empty_last ? 1 : 0);
    endfunction

    function int get16(int index);
      return {data[index], data[index + 1]};
    endfunction

    function void add_token(ref token_t list[$], input token_kind_e kind, input int position);
      token_t token;
      token = '{kind: TOKEN_HEADER, default: 0};
      token.kind     = kind;
      token.position = position;
      list.push_back(token);
    endfunction

    // Walk the frame byte by byte as the parser must, and list its events
    function void expect_events(bit lane_inactive);
      int length = data.size();
      int e;
      int size;
      int payload_end;
      int position;
      header_tokens.delete();
      prb_tokens.delete();
      credited.delete();
      credited_first.delete();
      inactive = 0;
      other = 0;

      if (lane_inactive) begin
        inactive = 1;
        return;
      end

      // Ethernet header and eCPRI revision
      if (length < 14) begin
        add_token(header_tokens, TOKEN_MALFORMED, length - 1);
        return;
      end
      if (get16(12) != 'hAEFE && get16(12) != 'h8100) begin
        other = 1;
        return;
      end
      e = 14;
      if (get16(12) == 'h8100) begin
        e = 18;
        if (length < 18) begin
          add_token(header_tokens, TOKEN_MALFORMED, length - 1);
          return;
        end
        if (get16(16) != 'hAEFE) begin
          other = 1;
          return;
        end
      end
      if (length > e && ((data[e] >> 4) != 1 || data[e][0] != 0)) begin
        add_token(header_tokens, TOKEN_MALFORMED, e);
        return;
      end

      // eCPRI and application headers
      if (length < e + 12) begin
        add_token(header_tokens, TOKEN_MALFORMED, length - 1);
        return;
      end
      if (data[e + 1] != 0) begin
        other = 1;
        return;
      end
      size = get16(e + 2);
      if (((data[e + 8] >> 4) & 7) != 1 || (data[e + 10] >> 4) > 9 ||
          (((get16(e + 10) >> 6) & 63) > 15) || ((data[e + 11] & 63) > 13) ||
          size < 8 || (size > 8 && size < 14)) begin
        add_token(header_tokens, TOKEN_MALFORMED, e + 11);
        return;
      end
      payload_end = e + 3 + size;

      // Sections while the payload lasts
      position = e + 12;
      if (size > 8) begin
        forever begin
          int header_end = position + 5;
          int num;
          int start;
          int comp;
          int last_prb_end;
          bit [39:0] key;
          token_t token;

          if (header_end > length - 1) begin
            add_token(header_tokens, TOKEN_MALFORMED, length - 1);
            return;
          end
          num   = data[position + 3];
          start = ((data[position + 1] & 3) << 8) | data[position + 2];
          comp  = data[position + 4];
          if (header_end > payload_end || num == 0 || start + num > 273) begin
            add_token(header_tokens, TOKEN_MALFORMED, header_end);
            return;
          end
          key = {16'(get16(e + 4)), 4'(data[e + 10] >> 4), 4'(get16(e + 10) >> 6), 4'(data[e + 11]),
                 8'(data[position]), 4'(data[position + 1] >> 4)};
          token = '{kind: TOKEN_HEADER, default: 0};
          token.kind      = TOKEN_HEADER;
          token.position  = header_end;
          token.key       = key;
          token.start_prb = start;
          token.num_prb   = num;
          token.comp      = comp;
          token.frame_id  = data[e + 9];
          token.filter    = data[e + 8] & 15;
          token.direction = data[e + 8] >> 7;
          header_tokens.push_back(token);

          // A udCompHdr other than 0x91 skips the rest of the frame
          if (comp != 'h91) begin
            add_token(prb_tokens, TOKEN_END, header_end);
            return;
          end

          for (int p = 0; p < num; p++) begin
            int prb_end = header_end + 28 * (p + 1);
            byte unsigned prb[28];
            if (prb_end > length - 1) begin
              add_token(prb_tokens, TOKEN_END, length - 1);
              add_token(header_tokens, TOKEN_MALFORMED, length - 1);
              return;
            end
            add_token(prb_tokens, TOKEN_CREDIT, prb_end);
            for (int b = 0; b < 28; b++) prb[b] = data[prb_end - 27 + b];
            credited.push_back(prb);
            credited_first.push_back(p == 0);
          end
          last_prb_end = header_end + 28 * num;
          add_token(prb_tokens, TOKEN_END, last_prb_end);
          position = last_prb_end + 1;
          if (position > payload_end) break;
        end
      end

      // Frame end
      if (length - 1 < payload_end || tuser) begin
        add_token(header_tokens, TOKEN_MALFORMED, length - 1);
      end
    endfunction
  endclass

  // Expected samples of a PRB, as capture words
  function automatic logic [63:0] capture_word(byte unsigned prb[28], int word);
    logic [215:0] bits;
    logic [63:0]  result;
    int exponent = prb[0] & 15;
    for (int b = 1; b < 28; b++) bits[215 - 8*(b-1) -: 8] = prb[b];
    for (int k = 0; k < 4; k++) begin
      int index = 4 * word + k;
      logic signed [8:0] mantissa = bits[215 - 9*index -: 9];
      longint value = longint'(mantissa) * (longint'(1) << exponent);
      if (value > 32767) value = 32767;
      if (value < -32768) value = -32768;
      result[16*k +: 16] = 16'(value);
    end
    return result;
  endfunction

endpackage
