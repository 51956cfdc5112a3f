--- a/rtl/fpe_pkt_dec.sv
+++ b/rtl/fpe_pkt_dec.sv
@@ -134,6 +134,7 @@
   // WORD DECODE
   logic [1:0]  kind;
   logic [3:0]  config_type;
+  logic [3:0]  tone_tag;
   logic        tone_channel_ok;
   logic        phasor_channel_ok;
   logic        settings_ok;
@@ -146,11 +147,13 @@
 
   assign kind = head_header[1:0];
   assign config_type = head_header[7:4];
+  assign tone_tag = head_header[7:4];
   assign tone_channel_ok = head_data[54:48] <= LAST_CHANNEL;
   assign phasor_channel_ok = head_data[38:32] <= LAST_CHANNEL;
   assign settings_ok = (head_data[1:0] != 2'd0) && (head_data[7:4] != 4'd0) && (head_data[7:4] <= 4'd8);
 
-  assign is_tone = (kind == KIND_TONE) && tone_channel_ok;
+  // A tagged tone was captured while the antenna switch settled, and is a bad word.
+  assign is_tone = (kind == KIND_TONE) && tone_channel_ok && (tone_tag == 4'd0);
   assign is_phasor = (kind == KIND_CONFIG) && (config_type == CONFIG_PHASOR) && phasor_channel_ok;
   assign is_settings = (kind == KIND_CONFIG) && (config_type == CONFIG_SETTINGS) && settings_ok;
   assign is_window = (kind == KIND_CONFIG) && (config_type == CONFIG_WINDOW);
