module etu (clk_cfg,
    clk_core,
    rst_cfg_n,
    rst_core_n,
    scan_clk0,
    scan_clk1,
    scan_clk2,
    scan_clk3,
    scan_en,
    test_bist_done,
    test_bist_start,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk_cfg;
 input clk_core;
 input rst_cfg_n;
 input rst_core_n;
 input scan_clk0;
 input scan_clk1;
 input scan_clk2;
 input scan_clk3;
 input scan_en;
 output test_bist_done;
 input test_bist_start;
 input test_mode;
 input [7:0] data_in;
 output [7:0] data_out;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire _000_;
 wire _001_;
 wire _002_;
 wire _003_;
 wire _004_;
 wire _005_;
 wire _006_;
 wire _007_;
 wire _008_;
 wire _009_;
 wire _010_;
 wire _011_;
 wire _012_;
 wire _013_;
 wire _014_;
 wire _015_;
 wire _016_;
 wire _017_;
 wire _018_;
 wire _019_;
 wire _020_;
 wire _021_;
 wire _022_;
 wire _023_;
 wire _024_;
 wire _025_;
 wire _026_;
 wire _027_;
 wire _028_;
 wire _029_;
 wire _030_;
 wire _031_;
 wire _032_;
 wire _033_;
 wire _034_;
 wire _035_;
 wire _036_;
 wire _037_;
 wire _038_;
 wire _039_;
 wire _040_;
 wire _041_;
 wire _042_;
 wire _043_;
 wire _044_;
 wire _045_;
 wire _046_;
 wire _047_;
 wire _048_;
 wire _049_;
 wire _050_;
 wire _051_;
 wire _052_;
 wire _053_;
 wire _054_;
 wire _055_;
 wire _056_;
 wire _057_;
 wire _058_;
 wire _059_;
 wire _060_;
 wire _061_;
 wire _062_;
 wire _063_;
 wire _064_;
 wire _065_;
 wire _066_;
 wire _067_;
 wire _068_;
 wire _069_;
 wire _070_;
 wire _071_;
 wire _072_;
 wire _073_;
 wire _074_;
 wire _075_;
 wire _076_;
 wire _077_;
 wire _078_;
 wire _079_;
 wire _080_;
 wire _081_;
 wire _082_;
 wire _083_;
 wire _084_;
 wire _085_;
 wire _086_;
 wire _087_;
 wire _088_;
 wire _089_;
 wire _090_;
 wire _091_;
 wire _092_;
 wire _093_;
 wire _094_;
 wire _095_;
 wire _096_;
 wire _097_;
 wire _098_;
 wire _099_;
 wire _100_;
 wire _101_;
 wire _102_;
 wire _103_;
 wire _104_;
 wire _105_;
 wire _106_;
 wire _107_;
 wire _108_;
 wire _109_;
 wire _110_;
 wire _111_;
 wire _112_;
 wire _113_;
 wire _114_;
 wire _115_;
 wire _117_;
 wire _118_;
 wire _119_;
 wire _120_;
 wire _121_;
 wire _122_;
 wire _123_;
 wire _124_;
 wire _125_;
 wire _126_;
 wire _127_;
 wire _128_;
 wire _129_;
 wire _130_;
 wire _131_;
 wire _132_;
 wire _133_;
 wire _134_;
 wire _135_;
 wire _136_;
 wire _137_;
 wire _138_;
 wire _139_;
 wire _140_;
 wire _141_;
 wire _142_;
 wire _143_;
 wire _144_;
 wire _145_;
 wire _146_;
 wire _147_;
 wire _148_;
 wire _149_;
 wire _150_;
 wire _151_;
 wire _152_;
 wire _153_;
 wire _154_;
 wire _156_;
 wire _158_;
 wire _159_;
 wire _160_;
 wire _161_;
 wire _162_;
 wire _163_;
 wire _164_;
 wire _165_;
 wire _166_;
 wire _167_;
 wire _168_;
 wire _169_;
 wire _170_;
 wire _171_;
 wire _172_;
 wire _173_;
 wire _174_;
 wire _175_;
 wire _176_;
 wire _177_;
 wire _178_;
 wire _179_;
 wire _180_;
 wire _181_;
 wire _182_;
 wire _183_;
 wire _184_;
 wire _185_;
 wire _186_;
 wire _187_;
 wire net46;
 wire _189_;
 wire _190_;
 wire _191_;
 wire _192_;
 wire _193_;
 wire _194_;
 wire _195_;
 wire _196_;
 wire _197_;
 wire _198_;
 wire _199_;
 wire _200_;
 wire _201_;
 wire _202_;
 wire _203_;
 wire _204_;
 wire _205_;
 wire _206_;
 wire _207_;
 wire _208_;
 wire _209_;
 wire net45;
 wire _211_;
 wire _212_;
 wire _213_;
 wire _214_;
 wire _215_;
 wire _217_;
 wire _218_;
 wire _219_;
 wire _220_;
 wire _221_;
 wire _223_;
 wire _224_;
 wire _225_;
 wire _227_;
 wire _228_;
 wire _229_;
 wire _230_;
 wire _231_;
 wire _232_;
 wire _233_;
 wire _234_;
 wire _235_;
 wire _237_;
 wire _238_;
 wire _239_;
 wire _240_;
 wire _241_;
 wire _242_;
 wire _243_;
 wire _244_;
 wire _246_;
 wire _247_;
 wire _248_;
 wire _249_;
 wire _250_;
 wire _251_;
 wire _252_;
 wire _253_;
 wire _254_;
 wire _255_;
 wire _256_;
 wire _257_;
 wire _258_;
 wire _259_;
 wire _260_;
 wire _261_;
 wire _262_;
 wire _263_;
 wire _264_;
 wire _265_;
 wire _266_;
 wire _267_;
 wire _268_;
 wire _269_;
 wire _270_;
 wire _271_;
 wire _272_;
 wire _273_;
 wire _274_;
 wire _275_;
 wire _276_;
 wire _277_;
 wire _278_;
 wire _279_;
 wire _280_;
 wire _281_;
 wire _283_;
 wire _284_;
 wire _285_;
 wire _286_;
 wire _287_;
 wire _288_;
 wire _289_;
 wire _290_;
 wire _291_;
 wire _292_;
 wire _293_;
 wire _294_;
 wire _295_;
 wire _296_;
 wire _297_;
 wire _298_;
 wire _299_;
 wire _300_;
 wire _301_;
 wire _302_;
 wire _303_;
 wire _304_;
 wire _305_;
 wire _306_;
 wire _307_;
 wire _308_;
 wire _309_;
 wire _310_;
 wire _311_;
 wire _312_;
 wire _313_;
 wire _314_;
 wire _315_;
 wire _317_;
 wire _318_;
 wire _319_;
 wire _320_;
 wire _321_;
 wire _322_;
 wire _323_;
 wire _324_;
 wire _325_;
 wire _326_;
 wire _327_;
 wire _328_;
 wire _329_;
 wire _330_;
 wire _331_;
 wire _332_;
 wire _333_;
 wire _334_;
 wire _335_;
 wire _336_;
 wire _337_;
 wire _338_;
 wire _339_;
 wire _340_;
 wire _341_;
 wire _342_;
 wire _343_;
 wire _344_;
 wire _345_;
 wire _346_;
 wire _347_;
 wire _348_;
 wire _349_;
 wire _350_;
 wire _351_;
 wire _352_;
 wire _353_;
 wire _354_;
 wire _355_;
 wire _356_;
 wire _357_;
 wire _358_;
 wire _359_;
 wire clk_capture;
 wire clk_cfg_gated;
 wire clk_config;
 wire clk_core_gated;
 wire clk_phase0;
 wire clk_phase1;
 wire clk_phase2;
 wire clk_phase3;
 wire net18;
 wire net19;
 wire net20;
 wire net21;
 wire net22;
 wire net23;
 wire net24;
 wire net25;
 wire net33;
 wire net34;
 wire net35;
 wire net36;
 wire net37;
 wire net38;
 wire net39;
 wire net40;
 wire net26;
 wire net27;
 wire net28;
 wire net29;
 wire net30;
 wire net31;
 wire shift_enable;
 wire net41;
 wire net32;
 wire \u_axi.gclk ;
 wire \u_axi.u_gate.enable ;
 wire \u_barrier.gclk ;
 wire \u_barrier.u_gate.enable ;
 wire \u_capture.enable ;
 wire \u_capture.pulses[0] ;
 wire \u_capture.pulses[1] ;
 wire \u_capture.settle[0] ;
 wire \u_capture.settle[1] ;
 wire \u_capture.settle[2] ;
 wire \u_clock_mux_capture.select_n ;
 wire \u_clock_mux_cfg.select_n ;
 wire \u_clock_mux_core0.select_n ;
 wire \u_clock_mux_core1.select_n ;
 wire \u_clock_mux_core2.select_n ;
 wire \u_clock_mux_core3.select_n ;
 wire \u_config.gclk ;
 wire \u_config.u_gate.enable ;
 wire \u_link0.gclk ;
 wire \u_link0.u_gate.enable ;
 wire \u_link4.gclk ;
 wire \u_link4.u_gate.enable ;
 wire \u_local_in.gclk ;
 wire \u_local_in.u_gate.enable ;
 wire \u_merge.gclk ;
 wire \u_merge.u_gate.enable ;
 wire \u_sync_bist.stage1_reg ;
 wire \u_sync_cfg.stage1_reg ;
 wire \u_sync_core.stage1_reg ;
 wire net16;
 wire net17;

 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_47 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Right_0 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_10_Left_57 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_10_Right_10 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_11_Left_58 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_11_Right_11 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_12_Left_59 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_12_Right_12 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_13_Left_60 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_13_Right_13 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_14_Left_61 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_14_Right_14 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_15_Left_62 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_15_Right_15 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_16_Left_63 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_16_Right_16 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_17_Left_64 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_17_Right_17 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_18_Left_65 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_18_Right_18 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_19_Left_66 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_19_Right_19 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_1_Left_48 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_1_Right_1 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_20_Left_67 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_20_Right_20 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_21_Left_68 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_21_Right_21 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_22_Left_69 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_22_Right_22 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_23_Left_70 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_23_Right_23 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_24_Left_71 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_24_Right_24 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_25_Left_72 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_25_Right_25 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_26_Left_73 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_26_Right_26 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_27_Left_74 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_27_Right_27 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_28_Left_75 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_28_Right_28 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_29_Left_76 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_29_Right_29 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_2_Left_49 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_2_Right_2 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_30_Left_77 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_30_Right_30 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_31_Left_78 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_31_Right_31 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_32_Left_79 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_32_Right_32 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_33_Left_80 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_33_Right_33 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_34_Left_81 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_34_Right_34 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_35_Left_82 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_35_Right_35 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_36_Left_83 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_36_Right_36 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_37_Left_84 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_37_Right_37 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_38_Left_85 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_38_Right_38 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_39_Left_86 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_39_Right_39 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_3_Left_50 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_3_Right_3 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_40_Left_87 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_40_Right_40 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_41_Left_88 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_41_Right_41 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_42_Left_89 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_42_Right_42 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_43_Left_90 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_43_Right_43 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_44_Left_91 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_44_Right_44 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_45_Left_92 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_45_Right_45 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_46_Left_93 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_46_Right_46 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_4_Left_51 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_4_Right_4 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_5_Left_52 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_5_Right_5 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_6_Left_53 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_6_Right_6 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_7_Left_54 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_7_Right_7 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_8_Left_55 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_8_Right_8 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_9_Left_56 ();
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_9_Right_9 ();
 INVx1_ASAP7_75t_L _361_ (.A(_023_),
    .Y(\u_capture.pulses[1] ));
 INVx1_ASAP7_75t_L _362_ (.A(_079_),
    .Y(\u_capture.settle[0] ));
 INVx1_ASAP7_75t_L _363_ (.A(_080_),
    .Y(\u_capture.settle[1] ));
 INVx2_ASAP7_75t_L _364_ (.A(_047_),
    .Y(\u_capture.settle[2] ));
 INVx1_ASAP7_75t_L _365_ (.A(_076_),
    .Y(\u_capture.pulses[0] ));
 INVx1_ASAP7_75t_L _366_ (.A(_073_),
    .Y(_075_));
 INVx1_ASAP7_75t_L _367_ (.A(_083_),
    .Y(_072_));
 AND2x2_ASAP7_75t_L _368_ (.A(test_mode),
    .B(scan_en),
    .Y(shift_enable));
 INVx1_ASAP7_75t_L _369_ (.A(_070_),
    .Y(_154_));
 AND2x2_ASAP7_75t_L _370_ (.A(_002_),
    .B(_154_),
    .Y(_144_));
 INVx1_ASAP7_75t_L _371_ (.A(_144_),
    .Y(\u_axi.u_gate.enable ));
 INVx1_ASAP7_75t_L _372_ (.A(_068_),
    .Y(net41));
 INVx1_ASAP7_75t_L _374_ (.A(_024_),
    .Y(_156_));
 AND3x2_ASAP7_75t_L _376_ (.A(_003_),
    .B(net45),
    .C(_068_),
    .Y(_138_));
 INVx1_ASAP7_75t_L _377_ (.A(_138_),
    .Y(\u_barrier.u_gate.enable ));
 NAND2x1_ASAP7_75t_L _378_ (.A(_064_),
    .B(test_mode),
    .Y(\u_capture.enable ));
 AND2x2_ASAP7_75t_L _379_ (.A(net45),
    .B(_004_),
    .Y(_130_));
 INVx1_ASAP7_75t_L _380_ (.A(_130_),
    .Y(\u_config.u_gate.enable ));
 AND2x2_ASAP7_75t_L _381_ (.A(_008_),
    .B(net46),
    .Y(_149_));
 INVx1_ASAP7_75t_L _382_ (.A(_149_),
    .Y(\u_link0.u_gate.enable ));
 AND2x2_ASAP7_75t_L _383_ (.A(net46),
    .B(_006_),
    .Y(_109_));
 INVx1_ASAP7_75t_L _384_ (.A(_109_),
    .Y(\u_link4.u_gate.enable ));
 AND2x2_ASAP7_75t_L _385_ (.A(net46),
    .B(_007_),
    .Y(_098_));
 INVx1_ASAP7_75t_L _386_ (.A(_098_),
    .Y(\u_local_in.u_gate.enable ));
 AND2x2_ASAP7_75t_L _387_ (.A(net46),
    .B(_005_),
    .Y(_118_));
 INVx1_ASAP7_75t_L _388_ (.A(_118_),
    .Y(\u_merge.u_gate.enable ));
 XOR2x2_ASAP7_75t_L _389_ (.A(_038_),
    .B(_056_),
    .Y(_158_));
 XNOR2x2_ASAP7_75t_L _390_ (.A(_036_),
    .B(_037_),
    .Y(_159_));
 XNOR2x2_ASAP7_75t_L _391_ (.A(_158_),
    .B(_159_),
    .Y(_160_));
 XNOR2x2_ASAP7_75t_L _392_ (.A(_035_),
    .B(_160_),
    .Y(net36));
 XOR2x2_ASAP7_75t_L _393_ (.A(_033_),
    .B(_034_),
    .Y(_161_));
 XNOR2x2_ASAP7_75t_L _394_ (.A(_031_),
    .B(_032_),
    .Y(_162_));
 XNOR2x2_ASAP7_75t_L _395_ (.A(_161_),
    .B(_162_),
    .Y(_163_));
 XNOR2x2_ASAP7_75t_L _396_ (.A(_030_),
    .B(_163_),
    .Y(net37));
 XNOR2x2_ASAP7_75t_L _397_ (.A(_045_),
    .B(_058_),
    .Y(_164_));
 XNOR2x2_ASAP7_75t_L _398_ (.A(_043_),
    .B(_044_),
    .Y(_165_));
 XNOR2x2_ASAP7_75t_L _399_ (.A(_164_),
    .B(_165_),
    .Y(_166_));
 XOR2x2_ASAP7_75t_L _400_ (.A(_041_),
    .B(_042_),
    .Y(_167_));
 XNOR2x2_ASAP7_75t_L _401_ (.A(_040_),
    .B(_167_),
    .Y(_168_));
 XNOR2x2_ASAP7_75t_L _402_ (.A(_166_),
    .B(_168_),
    .Y(net38));
 XNOR2x2_ASAP7_75t_L _403_ (.A(_048_),
    .B(_059_),
    .Y(_169_));
 XOR2x2_ASAP7_75t_L _404_ (.A(_049_),
    .B(_054_),
    .Y(_170_));
 XNOR2x2_ASAP7_75t_L _405_ (.A(_050_),
    .B(_052_),
    .Y(_171_));
 XNOR2x2_ASAP7_75t_L _406_ (.A(_170_),
    .B(_171_),
    .Y(_172_));
 XNOR2x2_ASAP7_75t_L _407_ (.A(_169_),
    .B(_172_),
    .Y(net39));
 XOR2x2_ASAP7_75t_L _408_ (.A(_062_),
    .B(_065_),
    .Y(_173_));
 XNOR2x2_ASAP7_75t_L _409_ (.A(_060_),
    .B(_061_),
    .Y(_174_));
 XNOR2x2_ASAP7_75t_L _410_ (.A(_173_),
    .B(_174_),
    .Y(_175_));
 XNOR2x2_ASAP7_75t_L _411_ (.A(_011_),
    .B(_012_),
    .Y(_176_));
 XNOR2x2_ASAP7_75t_L _412_ (.A(_009_),
    .B(_010_),
    .Y(_177_));
 XNOR2x2_ASAP7_75t_L _413_ (.A(_176_),
    .B(_177_),
    .Y(_178_));
 XNOR2x2_ASAP7_75t_L _414_ (.A(_175_),
    .B(_178_),
    .Y(net40));
 XOR2x2_ASAP7_75t_L _415_ (.A(_016_),
    .B(_051_),
    .Y(_179_));
 XNOR2x2_ASAP7_75t_L _416_ (.A(_014_),
    .B(_015_),
    .Y(_180_));
 XNOR2x2_ASAP7_75t_L _417_ (.A(_179_),
    .B(_180_),
    .Y(_181_));
 XNOR2x2_ASAP7_75t_L _418_ (.A(_013_),
    .B(_181_),
    .Y(net33));
 XOR2x2_ASAP7_75t_L _419_ (.A(_021_),
    .B(_053_),
    .Y(_182_));
 XNOR2x2_ASAP7_75t_L _420_ (.A(_019_),
    .B(_020_),
    .Y(_183_));
 XNOR2x2_ASAP7_75t_L _421_ (.A(_182_),
    .B(_183_),
    .Y(net34));
 XOR2x2_ASAP7_75t_L _422_ (.A(_025_),
    .B(_026_),
    .Y(_184_));
 XNOR2x2_ASAP7_75t_L _423_ (.A(_055_),
    .B(_066_),
    .Y(_185_));
 XNOR2x2_ASAP7_75t_L _424_ (.A(_027_),
    .B(_028_),
    .Y(_186_));
 XNOR2x2_ASAP7_75t_L _425_ (.A(_185_),
    .B(_186_),
    .Y(_187_));
 XNOR2x2_ASAP7_75t_L _426_ (.A(_184_),
    .B(_187_),
    .Y(net35));
 XOR2x2_ASAP7_75t_L _428_ (.A(_018_),
    .B(_019_),
    .Y(_189_));
 XOR2x2_ASAP7_75t_L _429_ (.A(_026_),
    .B(net20),
    .Y(_190_));
 XNOR2x2_ASAP7_75t_L _430_ (.A(_062_),
    .B(_190_),
    .Y(_191_));
 XNOR2x2_ASAP7_75t_L _431_ (.A(_189_),
    .B(_191_),
    .Y(_192_));
 AND2x2_ASAP7_75t_L _432_ (.A(net46),
    .B(_192_),
    .Y(_086_));
 INVx1_ASAP7_75t_L _433_ (.A(test_mode),
    .Y(_193_));
 INVx1_ASAP7_75t_L _434_ (.A(_077_),
    .Y(_194_));
 AO21x1_ASAP7_75t_L _435_ (.A1(_063_),
    .A2(_194_),
    .B(_064_),
    .Y(_195_));
 OA21x2_ASAP7_75t_L _436_ (.A1(_085_),
    .A2(_193_),
    .B(_195_),
    .Y(_196_));
 NOR2x1_ASAP7_75t_L _437_ (.A(_024_),
    .B(_196_),
    .Y(_087_));
 NOR2x1_ASAP7_75t_L _438_ (.A(_024_),
    .B(_064_),
    .Y(_197_));
 XOR2x2_ASAP7_75t_L _439_ (.A(_063_),
    .B(_078_),
    .Y(_198_));
 AND2x2_ASAP7_75t_L _440_ (.A(_197_),
    .B(_198_),
    .Y(_088_));
 NOR3x1_ASAP7_75t_L _441_ (.A(\u_capture.settle[2] ),
    .B(_084_),
    .C(_081_),
    .Y(_199_));
 NOR2x1_ASAP7_75t_L _442_ (.A(_024_),
    .B(scan_en),
    .Y(_200_));
 OA21x2_ASAP7_75t_L _443_ (.A1(_000_),
    .A2(_199_),
    .B(_200_),
    .Y(_089_));
 XNOR2x2_ASAP7_75t_L _444_ (.A(_025_),
    .B(net19),
    .Y(_201_));
 XOR2x2_ASAP7_75t_L _445_ (.A(_060_),
    .B(_201_),
    .Y(_202_));
 XNOR2x2_ASAP7_75t_L _446_ (.A(_189_),
    .B(_202_),
    .Y(_203_));
 AND2x2_ASAP7_75t_L _447_ (.A(net46),
    .B(_203_),
    .Y(_090_));
 XOR2x2_ASAP7_75t_L _448_ (.A(_043_),
    .B(net25),
    .Y(_204_));
 XNOR2x1_ASAP7_75t_L _449_ (.B(_204_),
    .Y(_205_),
    .A(_189_));
 XNOR2x1_ASAP7_75t_L _450_ (.B(_205_),
    .Y(_206_),
    .A(_012_));
 AND2x4_ASAP7_75t_L _451_ (.A(net46),
    .B(_206_),
    .Y(_091_));
 XNOR2x2_ASAP7_75t_L _452_ (.A(net18),
    .B(_066_),
    .Y(_207_));
 XNOR2x2_ASAP7_75t_L _453_ (.A(_061_),
    .B(_207_),
    .Y(_208_));
 XNOR2x2_ASAP7_75t_L _454_ (.A(_189_),
    .B(_208_),
    .Y(_209_));
 NOR2x1_ASAP7_75t_L _455_ (.A(_024_),
    .B(_209_),
    .Y(_092_));
 XNOR2x2_ASAP7_75t_L _457_ (.A(_055_),
    .B(_057_),
    .Y(_211_));
 XNOR2x1_ASAP7_75t_L _458_ (.B(_211_),
    .Y(_212_),
    .A(_054_));
 XNOR2x2_ASAP7_75t_L _459_ (.A(_062_),
    .B(net23),
    .Y(_213_));
 XNOR2x1_ASAP7_75t_L _460_ (.B(_213_),
    .Y(_214_),
    .A(_212_));
 AND2x2_ASAP7_75t_L _461_ (.A(net45),
    .B(_214_),
    .Y(_093_));
 AND2x2_ASAP7_75t_L _462_ (.A(_076_),
    .B(_197_),
    .Y(_094_));
 XOR2x2_ASAP7_75t_L _463_ (.A(_050_),
    .B(net20),
    .Y(_215_));
 XOR2x2_ASAP7_75t_L _465_ (.A(_012_),
    .B(_046_),
    .Y(_217_));
 XNOR2x1_ASAP7_75t_L _466_ (.B(_217_),
    .Y(_218_),
    .A(_045_));
 XNOR2x2_ASAP7_75t_L _467_ (.A(_215_),
    .B(_218_),
    .Y(_219_));
 AND2x2_ASAP7_75t_L _468_ (.A(net46),
    .B(_219_),
    .Y(_095_));
 XOR2x2_ASAP7_75t_L _469_ (.A(_007_),
    .B(_057_),
    .Y(_220_));
 AND2x2_ASAP7_75t_L _470_ (.A(net46),
    .B(_220_),
    .Y(_096_));
 XOR2x2_ASAP7_75t_L _471_ (.A(_052_),
    .B(net21),
    .Y(_221_));
 XOR2x2_ASAP7_75t_L _473_ (.A(_038_),
    .B(_049_),
    .Y(_223_));
 XNOR2x2_ASAP7_75t_L _474_ (.A(_039_),
    .B(_223_),
    .Y(_224_));
 XNOR2x2_ASAP7_75t_L _475_ (.A(_221_),
    .B(_224_),
    .Y(_225_));
 AND2x2_ASAP7_75t_L _476_ (.A(net45),
    .B(_225_),
    .Y(_097_));
 XNOR2x1_ASAP7_75t_L _478_ (.B(_029_),
    .Y(_227_),
    .A(_013_));
 XOR2x2_ASAP7_75t_L _479_ (.A(_028_),
    .B(_035_),
    .Y(_228_));
 XNOR2x2_ASAP7_75t_L _480_ (.A(_227_),
    .B(_228_),
    .Y(_229_));
 XNOR2x1_ASAP7_75t_L _481_ (.B(_229_),
    .Y(_230_),
    .A(_221_));
 AND2x2_ASAP7_75t_L _482_ (.A(net45),
    .B(_230_),
    .Y(_099_));
 XNOR2x1_ASAP7_75t_L _483_ (.B(_057_),
    .Y(_231_),
    .A(_052_));
 XNOR2x2_ASAP7_75t_L _484_ (.A(_028_),
    .B(_231_),
    .Y(_232_));
 XNOR2x2_ASAP7_75t_L _485_ (.A(_060_),
    .B(net22),
    .Y(_233_));
 XNOR2x1_ASAP7_75t_L _486_ (.B(_233_),
    .Y(_234_),
    .A(_232_));
 AND2x2_ASAP7_75t_L _487_ (.A(net45),
    .B(_234_),
    .Y(_100_));
 NAND2x1_ASAP7_75t_L _488_ (.A(net45),
    .B(_068_),
    .Y(_235_));
 XNOR2x2_ASAP7_75t_L _490_ (.A(_022_),
    .B(_056_),
    .Y(_237_));
 XNOR2x2_ASAP7_75t_L _491_ (.A(_021_),
    .B(_237_),
    .Y(_238_));
 NOR2x1_ASAP7_75t_L _492_ (.A(_235_),
    .B(_238_),
    .Y(_101_));
 XOR2x2_ASAP7_75t_L _493_ (.A(_050_),
    .B(_057_),
    .Y(_239_));
 XNOR2x2_ASAP7_75t_L _494_ (.A(_027_),
    .B(_239_),
    .Y(_240_));
 XNOR2x1_ASAP7_75t_L _495_ (.B(_240_),
    .Y(_241_),
    .A(_221_));
 AND2x2_ASAP7_75t_L _496_ (.A(net45),
    .B(_241_),
    .Y(_102_));
 XOR2x2_ASAP7_75t_L _497_ (.A(_017_),
    .B(net18),
    .Y(_242_));
 XOR2x2_ASAP7_75t_L _498_ (.A(_016_),
    .B(_028_),
    .Y(_243_));
 XNOR2x2_ASAP7_75t_L _499_ (.A(_242_),
    .B(_243_),
    .Y(_244_));
 AND2x2_ASAP7_75t_L _500_ (.A(_154_),
    .B(_244_),
    .Y(_103_));
 XNOR2x1_ASAP7_75t_L _502_ (.B(_057_),
    .Y(_246_),
    .A(_049_));
 XOR2x2_ASAP7_75t_L _503_ (.A(_050_),
    .B(_246_),
    .Y(_247_));
 XNOR2x1_ASAP7_75t_L _504_ (.B(_247_),
    .Y(_248_),
    .A(_190_));
 AND2x2_ASAP7_75t_L _505_ (.A(net45),
    .B(_248_),
    .Y(_104_));
 XNOR2x2_ASAP7_75t_L _506_ (.A(_201_),
    .B(_246_),
    .Y(_249_));
 XNOR2x1_ASAP7_75t_L _507_ (.B(_249_),
    .Y(_250_),
    .A(_048_));
 AND2x2_ASAP7_75t_L _508_ (.A(net45),
    .B(_250_),
    .Y(_105_));
 XNOR2x2_ASAP7_75t_L _509_ (.A(_057_),
    .B(_169_),
    .Y(_251_));
 XNOR2x2_ASAP7_75t_L _510_ (.A(_207_),
    .B(_251_),
    .Y(_252_));
 AND2x2_ASAP7_75t_L _511_ (.A(net45),
    .B(_252_),
    .Y(_106_));
 INVx1_ASAP7_75t_L _512_ (.A(_074_),
    .Y(_253_));
 OR3x1_ASAP7_75t_L _513_ (.A(\u_capture.settle[2] ),
    .B(_084_),
    .C(_081_),
    .Y(_254_));
 AND3x1_ASAP7_75t_L _514_ (.A(_253_),
    .B(_200_),
    .C(_254_),
    .Y(_107_));
 XOR2x2_ASAP7_75t_L _515_ (.A(_006_),
    .B(_046_),
    .Y(_255_));
 AND2x2_ASAP7_75t_L _516_ (.A(net46),
    .B(_255_),
    .Y(_108_));
 XOR2x2_ASAP7_75t_L _517_ (.A(_049_),
    .B(net19),
    .Y(_256_));
 XOR2x2_ASAP7_75t_L _518_ (.A(_011_),
    .B(_046_),
    .Y(_257_));
 XNOR2x2_ASAP7_75t_L _519_ (.A(_044_),
    .B(_257_),
    .Y(_258_));
 XNOR2x1_ASAP7_75t_L _520_ (.B(_258_),
    .Y(_259_),
    .A(_256_));
 AND2x2_ASAP7_75t_L _521_ (.A(net46),
    .B(_259_),
    .Y(_110_));
 XOR2x2_ASAP7_75t_L _522_ (.A(_048_),
    .B(net18),
    .Y(_260_));
 XNOR2x1_ASAP7_75t_L _523_ (.B(_046_),
    .Y(_261_),
    .A(_043_));
 XNOR2x1_ASAP7_75t_L _524_ (.B(_261_),
    .Y(_262_),
    .A(_010_));
 XNOR2x2_ASAP7_75t_L _525_ (.A(_260_),
    .B(_262_),
    .Y(_263_));
 NOR2x1_ASAP7_75t_L _526_ (.A(_024_),
    .B(_263_),
    .Y(_111_));
 XNOR2x2_ASAP7_75t_L _527_ (.A(_009_),
    .B(net25),
    .Y(_264_));
 XNOR2x2_ASAP7_75t_L _528_ (.A(_042_),
    .B(_264_),
    .Y(_265_));
 XNOR2x2_ASAP7_75t_L _529_ (.A(_261_),
    .B(_265_),
    .Y(_266_));
 AND2x2_ASAP7_75t_L _530_ (.A(net46),
    .B(_266_),
    .Y(_112_));
 XOR2x2_ASAP7_75t_L _531_ (.A(_042_),
    .B(net24),
    .Y(_267_));
 XOR2x2_ASAP7_75t_L _532_ (.A(_041_),
    .B(_065_),
    .Y(_268_));
 XNOR2x2_ASAP7_75t_L _533_ (.A(_046_),
    .B(_268_),
    .Y(_269_));
 XNOR2x2_ASAP7_75t_L _534_ (.A(_267_),
    .B(_269_),
    .Y(_270_));
 AND2x2_ASAP7_75t_L _535_ (.A(net46),
    .B(_270_),
    .Y(_113_));
 XOR2x2_ASAP7_75t_L _536_ (.A(_041_),
    .B(net23),
    .Y(_271_));
 XOR2x2_ASAP7_75t_L _537_ (.A(_040_),
    .B(_062_),
    .Y(_272_));
 XNOR2x2_ASAP7_75t_L _538_ (.A(_046_),
    .B(_272_),
    .Y(_273_));
 XNOR2x2_ASAP7_75t_L _539_ (.A(_271_),
    .B(_273_),
    .Y(_274_));
 AND2x2_ASAP7_75t_L _540_ (.A(net46),
    .B(_274_),
    .Y(_114_));
 XOR2x2_ASAP7_75t_L _541_ (.A(_040_),
    .B(net22),
    .Y(_275_));
 XOR2x2_ASAP7_75t_L _542_ (.A(_046_),
    .B(_060_),
    .Y(_276_));
 XNOR2x2_ASAP7_75t_L _543_ (.A(_058_),
    .B(_276_),
    .Y(_277_));
 XNOR2x1_ASAP7_75t_L _544_ (.B(_277_),
    .Y(_278_),
    .A(_275_));
 AND2x2_ASAP7_75t_L _545_ (.A(net46),
    .B(_278_),
    .Y(_115_));
 NAND2x1_ASAP7_75t_L _546_ (.A(_082_),
    .B(_254_),
    .Y(_279_));
 OA211x2_ASAP7_75t_L _547_ (.A1(\u_capture.settle[1] ),
    .A2(_254_),
    .B(_279_),
    .C(_200_),
    .Y(_280_));
 XOR2x2_ASAP7_75t_L _549_ (.A(_005_),
    .B(_039_),
    .Y(_281_));
 AND2x2_ASAP7_75t_L _550_ (.A(net46),
    .B(_281_),
    .Y(_117_));
 XOR2x2_ASAP7_75t_L _552_ (.A(_037_),
    .B(_048_),
    .Y(_283_));
 XNOR2x2_ASAP7_75t_L _553_ (.A(_039_),
    .B(_283_),
    .Y(_284_));
 XNOR2x2_ASAP7_75t_L _554_ (.A(_215_),
    .B(_284_),
    .Y(_285_));
 AND2x2_ASAP7_75t_L _555_ (.A(net45),
    .B(_285_),
    .Y(_119_));
 XOR2x2_ASAP7_75t_L _556_ (.A(_036_),
    .B(_061_),
    .Y(_286_));
 XNOR2x2_ASAP7_75t_L _557_ (.A(_039_),
    .B(_286_),
    .Y(_287_));
 XNOR2x2_ASAP7_75t_L _558_ (.A(_256_),
    .B(_287_),
    .Y(_288_));
 AND2x2_ASAP7_75t_L _559_ (.A(net45),
    .B(_288_),
    .Y(_120_));
 XOR2x2_ASAP7_75t_L _560_ (.A(_012_),
    .B(_039_),
    .Y(_289_));
 XNOR2x1_ASAP7_75t_L _561_ (.B(_289_),
    .Y(_290_),
    .A(_035_));
 XNOR2x1_ASAP7_75t_L _562_ (.B(_290_),
    .Y(_291_),
    .A(_260_));
 AND2x2_ASAP7_75t_L _563_ (.A(net45),
    .B(_291_),
    .Y(_121_));
 XOR2x2_ASAP7_75t_L _564_ (.A(_011_),
    .B(_039_),
    .Y(_292_));
 XNOR2x1_ASAP7_75t_L _565_ (.B(_292_),
    .Y(_293_),
    .A(_034_));
 XNOR2x1_ASAP7_75t_L _566_ (.B(_293_),
    .Y(_294_),
    .A(_204_));
 AND2x2_ASAP7_75t_L _567_ (.A(net45),
    .B(_294_),
    .Y(_122_));
 XOR2x2_ASAP7_75t_L _568_ (.A(_010_),
    .B(_039_),
    .Y(_295_));
 XNOR2x1_ASAP7_75t_L _569_ (.B(_295_),
    .Y(_296_),
    .A(_033_));
 XNOR2x1_ASAP7_75t_L _570_ (.B(_296_),
    .Y(_297_),
    .A(_267_));
 AND2x2_ASAP7_75t_L _571_ (.A(net45),
    .B(_297_),
    .Y(_123_));
 XOR2x2_ASAP7_75t_L _572_ (.A(_009_),
    .B(_039_),
    .Y(_298_));
 XNOR2x2_ASAP7_75t_L _573_ (.A(_032_),
    .B(_298_),
    .Y(_299_));
 XNOR2x2_ASAP7_75t_L _574_ (.A(_271_),
    .B(_299_),
    .Y(_300_));
 AND2x2_ASAP7_75t_L _575_ (.A(net46),
    .B(_300_),
    .Y(_124_));
 XOR2x2_ASAP7_75t_L _576_ (.A(_031_),
    .B(_065_),
    .Y(_301_));
 XNOR2x2_ASAP7_75t_L _577_ (.A(_039_),
    .B(_301_),
    .Y(_302_));
 XNOR2x2_ASAP7_75t_L _578_ (.A(_275_),
    .B(_302_),
    .Y(_303_));
 AND2x2_ASAP7_75t_L _579_ (.A(net46),
    .B(_303_),
    .Y(_125_));
 XOR2x2_ASAP7_75t_L _580_ (.A(_027_),
    .B(net21),
    .Y(_304_));
 XNOR2x2_ASAP7_75t_L _581_ (.A(_030_),
    .B(_062_),
    .Y(_305_));
 XNOR2x2_ASAP7_75t_L _582_ (.A(_039_),
    .B(_305_),
    .Y(_306_));
 XNOR2x2_ASAP7_75t_L _583_ (.A(_304_),
    .B(_306_),
    .Y(_307_));
 NOR2x1_ASAP7_75t_L _584_ (.A(_024_),
    .B(_307_),
    .Y(_126_));
 XOR2x2_ASAP7_75t_L _585_ (.A(_039_),
    .B(_060_),
    .Y(_308_));
 XNOR2x1_ASAP7_75t_L _586_ (.B(_308_),
    .Y(_309_),
    .A(_056_));
 XNOR2x1_ASAP7_75t_L _587_ (.B(_309_),
    .Y(_310_),
    .A(_190_));
 AND2x2_ASAP7_75t_L _588_ (.A(net45),
    .B(_310_),
    .Y(_127_));
 XNOR2x2_ASAP7_75t_L _589_ (.A(\u_capture.settle[0] ),
    .B(_199_),
    .Y(_311_));
 AND2x2_ASAP7_75t_L _590_ (.A(_200_),
    .B(_311_),
    .Y(_128_));
 XOR2x2_ASAP7_75t_L _591_ (.A(_004_),
    .B(_029_),
    .Y(_312_));
 AND2x2_ASAP7_75t_L _592_ (.A(net45),
    .B(_312_),
    .Y(_129_));
 XOR2x2_ASAP7_75t_L _593_ (.A(_027_),
    .B(_034_),
    .Y(_313_));
 XNOR2x2_ASAP7_75t_L _594_ (.A(_227_),
    .B(_313_),
    .Y(_314_));
 XNOR2x1_ASAP7_75t_L _595_ (.B(_314_),
    .Y(_315_),
    .A(_215_));
 AND2x2_ASAP7_75t_L _596_ (.A(net45),
    .B(_315_),
    .Y(_131_));
 XOR2x2_ASAP7_75t_L _598_ (.A(_033_),
    .B(_053_),
    .Y(_317_));
 XNOR2x1_ASAP7_75t_L _599_ (.B(_029_),
    .Y(_318_),
    .A(_026_));
 XNOR2x2_ASAP7_75t_L _600_ (.A(_317_),
    .B(_318_),
    .Y(_319_));
 XNOR2x2_ASAP7_75t_L _601_ (.A(_256_),
    .B(_319_),
    .Y(_320_));
 AND2x2_ASAP7_75t_L _602_ (.A(net45),
    .B(_320_),
    .Y(_132_));
 XOR2x2_ASAP7_75t_L _603_ (.A(_021_),
    .B(_032_),
    .Y(_321_));
 XNOR2x2_ASAP7_75t_L _604_ (.A(_025_),
    .B(_029_),
    .Y(_322_));
 XNOR2x1_ASAP7_75t_L _605_ (.B(_322_),
    .Y(_323_),
    .A(_321_));
 XNOR2x2_ASAP7_75t_L _606_ (.A(_260_),
    .B(_323_),
    .Y(_324_));
 AND2x2_ASAP7_75t_L _607_ (.A(net45),
    .B(_324_),
    .Y(_133_));
 XOR2x2_ASAP7_75t_L _608_ (.A(_020_),
    .B(_066_),
    .Y(_325_));
 XNOR2x2_ASAP7_75t_L _609_ (.A(_029_),
    .B(_031_),
    .Y(_326_));
 XNOR2x1_ASAP7_75t_L _610_ (.B(_326_),
    .Y(_327_),
    .A(_325_));
 XNOR2x2_ASAP7_75t_L _611_ (.A(_204_),
    .B(_327_),
    .Y(_328_));
 AND2x2_ASAP7_75t_L _612_ (.A(net45),
    .B(_328_),
    .Y(_134_));
 XOR2x2_ASAP7_75t_L _613_ (.A(_019_),
    .B(_055_),
    .Y(_329_));
 XNOR2x2_ASAP7_75t_L _614_ (.A(_029_),
    .B(_030_),
    .Y(_330_));
 XNOR2x1_ASAP7_75t_L _615_ (.B(_330_),
    .Y(_331_),
    .A(_329_));
 XNOR2x2_ASAP7_75t_L _616_ (.A(_267_),
    .B(_331_),
    .Y(_332_));
 AND2x2_ASAP7_75t_L _617_ (.A(net45),
    .B(_332_),
    .Y(_135_));
 INVx1_ASAP7_75t_L _618_ (.A(_067_),
    .Y(\u_sync_bist.stage1_reg ));
 INVx1_ASAP7_75t_L _619_ (.A(_069_),
    .Y(\u_sync_cfg.stage1_reg ));
 AND2x2_ASAP7_75t_L _620_ (.A(_001_),
    .B(_197_),
    .Y(_136_));
 XOR2x2_ASAP7_75t_L _621_ (.A(_003_),
    .B(_022_),
    .Y(_333_));
 AND3x1_ASAP7_75t_L _622_ (.A(net45),
    .B(_068_),
    .C(_333_),
    .Y(_137_));
 XNOR2x2_ASAP7_75t_L _623_ (.A(_022_),
    .B(_038_),
    .Y(_334_));
 XNOR2x2_ASAP7_75t_L _624_ (.A(_020_),
    .B(_334_),
    .Y(_335_));
 NOR2x1_ASAP7_75t_L _625_ (.A(_235_),
    .B(_335_),
    .Y(_139_));
 XNOR2x2_ASAP7_75t_L _626_ (.A(_022_),
    .B(_037_),
    .Y(_336_));
 XNOR2x2_ASAP7_75t_L _627_ (.A(_019_),
    .B(_336_),
    .Y(_337_));
 NOR2x1_ASAP7_75t_L _628_ (.A(_235_),
    .B(_337_),
    .Y(_140_));
 XNOR2x2_ASAP7_75t_L _629_ (.A(_036_),
    .B(_053_),
    .Y(_338_));
 XNOR2x2_ASAP7_75t_L _630_ (.A(_022_),
    .B(_338_),
    .Y(_339_));
 NOR2x1_ASAP7_75t_L _631_ (.A(_235_),
    .B(_339_),
    .Y(_141_));
 XOR2x2_ASAP7_75t_L _632_ (.A(_008_),
    .B(_018_),
    .Y(_340_));
 AND2x2_ASAP7_75t_L _633_ (.A(net46),
    .B(_340_),
    .Y(_142_));
 XOR2x2_ASAP7_75t_L _634_ (.A(_002_),
    .B(_017_),
    .Y(_341_));
 AND2x2_ASAP7_75t_L _635_ (.A(_154_),
    .B(_341_),
    .Y(_143_));
 XOR2x2_ASAP7_75t_L _636_ (.A(_015_),
    .B(_027_),
    .Y(_342_));
 XNOR2x2_ASAP7_75t_L _637_ (.A(_242_),
    .B(_342_),
    .Y(_343_));
 AND2x2_ASAP7_75t_L _638_ (.A(_154_),
    .B(_343_),
    .Y(_145_));
 XOR2x2_ASAP7_75t_L _639_ (.A(_014_),
    .B(_026_),
    .Y(_344_));
 XNOR2x2_ASAP7_75t_L _640_ (.A(_242_),
    .B(_344_),
    .Y(_345_));
 AND2x2_ASAP7_75t_L _641_ (.A(_154_),
    .B(_345_),
    .Y(_146_));
 XOR2x2_ASAP7_75t_L _642_ (.A(_013_),
    .B(_025_),
    .Y(_346_));
 XNOR2x2_ASAP7_75t_L _643_ (.A(_242_),
    .B(_346_),
    .Y(_347_));
 AND2x2_ASAP7_75t_L _644_ (.A(_154_),
    .B(_347_),
    .Y(_147_));
 XOR2x2_ASAP7_75t_L _645_ (.A(_051_),
    .B(_066_),
    .Y(_348_));
 XNOR2x2_ASAP7_75t_L _646_ (.A(_242_),
    .B(_348_),
    .Y(_349_));
 AND2x2_ASAP7_75t_L _647_ (.A(_154_),
    .B(_349_),
    .Y(_148_));
 XNOR2x1_ASAP7_75t_L _648_ (.B(_267_),
    .Y(_350_),
    .A(_189_));
 XNOR2x1_ASAP7_75t_L _649_ (.B(_350_),
    .Y(_351_),
    .A(_011_));
 AND2x4_ASAP7_75t_L _650_ (.A(net46),
    .B(_351_),
    .Y(_150_));
 XNOR2x2_ASAP7_75t_L _651_ (.A(_010_),
    .B(_271_),
    .Y(_352_));
 XNOR2x2_ASAP7_75t_L _652_ (.A(_189_),
    .B(_352_),
    .Y(_353_));
 AND2x2_ASAP7_75t_L _653_ (.A(net46),
    .B(_353_),
    .Y(_151_));
 XNOR2x2_ASAP7_75t_L _654_ (.A(_009_),
    .B(_275_),
    .Y(_354_));
 XNOR2x2_ASAP7_75t_L _655_ (.A(_189_),
    .B(_354_),
    .Y(_355_));
 AND2x2_ASAP7_75t_L _656_ (.A(net46),
    .B(_355_),
    .Y(_152_));
 XNOR2x2_ASAP7_75t_L _657_ (.A(_065_),
    .B(_304_),
    .Y(_356_));
 XNOR2x2_ASAP7_75t_L _658_ (.A(_189_),
    .B(_356_),
    .Y(_357_));
 AND2x2_ASAP7_75t_L _659_ (.A(net46),
    .B(_357_),
    .Y(_153_));
 INVx1_ASAP7_75t_L _660_ (.A(_071_),
    .Y(\u_sync_core.stage1_reg ));
 HAxp5_ASAP7_75t_L _661_ (.A(_072_),
    .B(\u_capture.settle[2] ),
    .CON(_073_),
    .SN(_074_));
 HAxp5_ASAP7_75t_L _662_ (.A(_076_),
    .B(\u_capture.pulses[1] ),
    .CON(_077_),
    .SN(_001_));
 HAxp5_ASAP7_75t_L _663_ (.A(\u_capture.pulses[0] ),
    .B(\u_capture.pulses[1] ),
    .CON(_078_),
    .SN(_358_));
 HAxp5_ASAP7_75t_L _664_ (.A(_079_),
    .B(_080_),
    .CON(_081_),
    .SN(_082_));
 HAxp5_ASAP7_75t_L _665_ (.A(\u_capture.settle[0] ),
    .B(\u_capture.settle[1] ),
    .CON(_083_),
    .SN(_359_));
 HAxp5_ASAP7_75t_L _666_ (.A(_075_),
    .B(_084_),
    .CON(_085_),
    .SN(_000_));
 BUFx2_ASAP7_75t_L input19 (.A(data_in[0]),
    .Y(net18));
 BUFx2_ASAP7_75t_L input20 (.A(data_in[1]),
    .Y(net19));
 BUFx2_ASAP7_75t_L input21 (.A(data_in[2]),
    .Y(net20));
 BUFx2_ASAP7_75t_L input22 (.A(data_in[3]),
    .Y(net21));
 BUFx2_ASAP7_75t_L input23 (.A(data_in[4]),
    .Y(net22));
 BUFx2_ASAP7_75t_L input24 (.A(data_in[5]),
    .Y(net23));
 BUFx2_ASAP7_75t_L input25 (.A(data_in[6]),
    .Y(net24));
 BUFx2_ASAP7_75t_L input26 (.A(data_in[7]),
    .Y(net25));
 BUFx2_ASAP7_75t_L input27 (.A(rst_cfg_n),
    .Y(net26));
 BUFx2_ASAP7_75t_L input28 (.A(rst_core_n),
    .Y(net27));
 BUFx2_ASAP7_75t_L input29 (.A(scan_clk0),
    .Y(net28));
 BUFx2_ASAP7_75t_L input30 (.A(scan_clk1),
    .Y(net29));
 BUFx2_ASAP7_75t_L input31 (.A(scan_clk2),
    .Y(net30));
 BUFx2_ASAP7_75t_L input32 (.A(scan_clk3),
    .Y(net31));
 BUFx2_ASAP7_75t_L input33 (.A(test_bist_start),
    .Y(net32));
 BUFx2_ASAP7_75t_L output34 (.A(net33),
    .Y(data_out[0]));
 BUFx2_ASAP7_75t_L output35 (.A(net34),
    .Y(data_out[1]));
 BUFx2_ASAP7_75t_L output36 (.A(net35),
    .Y(data_out[2]));
 BUFx2_ASAP7_75t_L output37 (.A(net36),
    .Y(data_out[3]));
 BUFx2_ASAP7_75t_L output38 (.A(net37),
    .Y(data_out[4]));
 BUFx2_ASAP7_75t_L output39 (.A(net38),
    .Y(data_out[5]));
 BUFx2_ASAP7_75t_L output40 (.A(net39),
    .Y(data_out[6]));
 BUFx2_ASAP7_75t_L output41 (.A(net40),
    .Y(data_out[7]));
 BUFx2_ASAP7_75t_L output42 (.A(net41),
    .Y(test_bist_done));
 BUFx2_ASAP7_75t_L place46 (.A(_156_),
    .Y(net45));
 BUFx2_ASAP7_75t_L place47 (.A(_156_),
    .Y(net46));
 SDFHx1_ASAP7_75t_L \u_axi.count[0]$_SDFF_PN0_  (.CLK(clk_config),
    .QN(_002_),
    .D(_144_),
    .SE(shift_enable),
    .SI(_017_));
 SDFHx1_ASAP7_75t_L \u_axi.count[1]$_SDFF_PN0_  (.CLK(clk_config),
    .QN(_017_),
    .D(_143_),
    .SE(shift_enable),
    .SI(_015_));
 SDFHx1_ASAP7_75t_L \u_axi.stage[0][0]$_SDFF_PN0_  (.CLK(\u_axi.gclk ),
    .QN(_013_),
    .D(_148_),
    .SE(shift_enable),
    .SI(_028_));
 SDFHx1_ASAP7_75t_L \u_axi.stage[0][1]$_SDFF_PN0_  (.CLK(\u_axi.gclk ),
    .QN(_014_),
    .D(_147_),
    .SE(shift_enable),
    .SI(_026_));
 SDFHx1_ASAP7_75t_L \u_axi.stage[0][2]$_SDFF_PN0_  (.CLK(\u_axi.gclk ),
    .QN(_015_),
    .D(_146_),
    .SE(shift_enable),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \u_axi.stage[0][3]$_SDFF_PN0_  (.CLK(\u_axi.gclk ),
    .QN(_016_),
    .D(_145_),
    .SE(shift_enable),
    .SI(_051_));
 SDFHx1_ASAP7_75t_L \u_axi.stage[0][4]$_SDFF_PN0_  (.CLK(\u_axi.gclk ),
    .QN(_051_),
    .D(_103_),
    .SE(shift_enable),
    .SI(_013_));
 ICGx1_ASAP7_75t_L \u_axi.u_gate.u_cell  (.ENA(\u_axi.u_gate.enable ),
    .GCLK(\u_axi.gclk ),
    .SE(shift_enable),
    .CLK(clk_config));
 SDFHx1_ASAP7_75t_L \u_barrier.count[0]$_SDFF_PP0_  (.CLK(clk_phase3),
    .QN(_003_),
    .D(_138_),
    .SE(shift_enable),
    .SI(_022_));
 SDFHx1_ASAP7_75t_L \u_barrier.count[1]$_SDFF_PP0_  (.CLK(clk_phase3),
    .QN(_022_),
    .D(_137_),
    .SE(shift_enable),
    .SI(_019_));
 SDFHx1_ASAP7_75t_L \u_barrier.stage[0][0]$_SDFF_PP0_  (.CLK(\u_barrier.gclk ),
    .QN(_019_),
    .D(_141_),
    .SE(shift_enable),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L \u_barrier.stage[0][1]$_SDFF_PP0_  (.CLK(\u_barrier.gclk ),
    .QN(_020_),
    .D(_140_),
    .SE(shift_enable),
    .SI(_021_));
 SDFHx1_ASAP7_75t_L \u_barrier.stage[0][2]$_SDFF_PP0_  (.CLK(\u_barrier.gclk ),
    .QN(_021_),
    .D(_139_),
    .SE(shift_enable),
    .SI(_053_));
 SDFHx1_ASAP7_75t_L \u_barrier.stage[0][3]$_SDFF_PP0_  (.CLK(\u_barrier.gclk ),
    .QN(_053_),
    .D(_101_),
    .SE(shift_enable),
    .SI(_069_));
 ICGx1_ASAP7_75t_L \u_barrier.u_gate.u_cell  (.ENA(\u_barrier.u_gate.enable ),
    .GCLK(\u_barrier.gclk ),
    .SE(shift_enable),
    .CLK(clk_phase3));
 DFFHQNx1_ASAP7_75t_L \u_capture.pulses[0]$_SDFF_PN0_  (.CLK(clk_capture),
    .D(_094_),
    .QN(_076_));
 DFFHQNx1_ASAP7_75t_L \u_capture.pulses[1]$_SDFF_PN0_  (.CLK(clk_capture),
    .D(_136_),
    .QN(_023_));
 DFFHQNx1_ASAP7_75t_L \u_capture.pulses[2]$_SDFF_PN0_  (.CLK(clk_capture),
    .D(_088_),
    .QN(_063_));
 DFFHQNx1_ASAP7_75t_L \u_capture.settle[0]$_SDFFE_PP0N_  (.CLK(clk_capture),
    .D(_128_),
    .QN(_079_));
 DFFHQNx1_ASAP7_75t_L \u_capture.settle[1]$_SDFFE_PP0N_  (.CLK(clk_capture),
    .D(_280_),
    .QN(_080_));
 DFFHQNx1_ASAP7_75t_L \u_capture.settle[2]$_SDFFE_PP0N_  (.CLK(clk_capture),
    .D(_107_),
    .QN(_047_));
 DFFHQNx1_ASAP7_75t_L \u_capture.settle[3]$_SDFFE_PP0N_  (.CLK(clk_capture),
    .D(_089_),
    .QN(_084_));
 ICGx1_ASAP7_75t_L \u_capture.u_gate_cfg.u_cell  (.ENA(\u_capture.enable ),
    .GCLK(clk_cfg_gated),
    .SE(net16),
    .CLK(clk_cfg));
 TIELOx1_ASAP7_75t_L \u_capture.u_gate_cfg.u_cell_17  (.L(net16));
 ICGx1_ASAP7_75t_L \u_capture.u_gate_core.u_cell  (.ENA(\u_capture.enable ),
    .GCLK(clk_core_gated),
    .SE(net17),
    .CLK(clk_core));
 TIELOx1_ASAP7_75t_L \u_capture.u_gate_core.u_cell_18  (.L(net17));
 DFFHQNx1_ASAP7_75t_L \u_capture.window$_SDFF_PN0_  (.CLK(clk_capture),
    .D(_087_),
    .QN(_064_));
 AO22x2_ASAP7_75t_L \u_clock_mux_capture.u_cell  (.A1(clk_core),
    .A2(\u_clock_mux_capture.select_n ),
    .B1(net31),
    .B2(shift_enable),
    .Y(clk_capture));
 INVx1_ASAP7_75t_L \u_clock_mux_capture.u_inv  (.A(shift_enable),
    .Y(\u_clock_mux_capture.select_n ));
 AO22x2_ASAP7_75t_L \u_clock_mux_cfg.u_cell  (.A1(clk_cfg_gated),
    .A2(\u_clock_mux_cfg.select_n ),
    .B1(net31),
    .B2(shift_enable),
    .Y(clk_config));
 INVx1_ASAP7_75t_L \u_clock_mux_cfg.u_inv  (.A(shift_enable),
    .Y(\u_clock_mux_cfg.select_n ));
 AO22x2_ASAP7_75t_L \u_clock_mux_core0.u_cell  (.A1(clk_core_gated),
    .A2(\u_clock_mux_core0.select_n ),
    .B1(net28),
    .B2(shift_enable),
    .Y(clk_phase0));
 INVx1_ASAP7_75t_L \u_clock_mux_core0.u_inv  (.A(shift_enable),
    .Y(\u_clock_mux_core0.select_n ));
 AO22x2_ASAP7_75t_L \u_clock_mux_core1.u_cell  (.A1(clk_core_gated),
    .A2(\u_clock_mux_core1.select_n ),
    .B1(net29),
    .B2(shift_enable),
    .Y(clk_phase1));
 INVx1_ASAP7_75t_L \u_clock_mux_core1.u_inv  (.A(shift_enable),
    .Y(\u_clock_mux_core1.select_n ));
 AO22x2_ASAP7_75t_L \u_clock_mux_core2.u_cell  (.A1(clk_core_gated),
    .A2(\u_clock_mux_core2.select_n ),
    .B1(net30),
    .B2(shift_enable),
    .Y(clk_phase2));
 INVx1_ASAP7_75t_L \u_clock_mux_core2.u_inv  (.A(shift_enable),
    .Y(\u_clock_mux_core2.select_n ));
 AO22x2_ASAP7_75t_L \u_clock_mux_core3.u_cell  (.A1(clk_core_gated),
    .A2(\u_clock_mux_core3.select_n ),
    .B1(net31),
    .B2(shift_enable),
    .Y(clk_phase3));
 INVx1_ASAP7_75t_L \u_clock_mux_core3.u_inv  (.A(shift_enable),
    .Y(\u_clock_mux_core3.select_n ));
 SDFHx1_ASAP7_75t_L \u_config.count[0]$_SDFF_PN0_  (.CLK(clk_phase3),
    .QN(_004_),
    .D(_130_),
    .SE(shift_enable),
    .SI(_024_));
 SDFHx1_ASAP7_75t_L \u_config.count[1]$_SDFF_PN0_  (.CLK(clk_phase3),
    .QN(_029_),
    .D(_129_),
    .SE(shift_enable),
    .SI(_004_));
 SDFHx1_ASAP7_75t_L \u_config.stage[0][0]$_SDFF_PN0_  (.CLK(\u_config.gclk ),
    .QN(_066_),
    .D(_135_),
    .SE(shift_enable),
    .SI(_029_));
 SDFHx1_ASAP7_75t_L \u_config.stage[0][1]$_SDFF_PN0_  (.CLK(\u_config.gclk ),
    .QN(_025_),
    .D(_134_),
    .SE(shift_enable),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_config.stage[0][2]$_SDFF_PN0_  (.CLK(\u_config.gclk ),
    .QN(_026_),
    .D(_133_),
    .SE(shift_enable),
    .SI(_025_));
 SDFHx1_ASAP7_75t_L \u_config.stage[0][3]$_SDFF_PN0_  (.CLK(\u_config.gclk ),
    .QN(_027_),
    .D(_132_),
    .SE(shift_enable),
    .SI(_014_));
 SDFHx1_ASAP7_75t_L \u_config.stage[0][4]$_SDFF_PN0_  (.CLK(\u_config.gclk ),
    .QN(_028_),
    .D(_131_),
    .SE(shift_enable),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \u_config.stage[0][5]$_SDFF_PN0_  (.CLK(\u_config.gclk ),
    .QN(_055_),
    .D(_099_),
    .SE(shift_enable),
    .SI(_027_));
 ICGx1_ASAP7_75t_L \u_config.u_gate.u_cell  (.ENA(\u_config.u_gate.enable ),
    .GCLK(\u_config.gclk ),
    .SE(shift_enable),
    .CLK(clk_phase3));
 SDFHx1_ASAP7_75t_L \u_link0.count[0]$_SDFF_PN0_  (.CLK(clk_phase0),
    .QN(_008_),
    .D(_149_),
    .SE(shift_enable),
    .SI(_007_));
 SDFHx1_ASAP7_75t_L \u_link0.count[1]$_SDFF_PN0_  (.CLK(clk_phase0),
    .QN(_018_),
    .D(_142_),
    .SE(shift_enable),
    .SI(_057_));
 SDFHx1_ASAP7_75t_L \u_link0.stage[0][0]$_SDFF_PN0_  (.CLK(\u_link0.gclk ),
    .QN(_060_),
    .D(_092_),
    .SE(shift_enable),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_L \u_link0.stage[0][1]$_SDFF_PN0_  (.CLK(\u_link0.gclk ),
    .QN(_062_),
    .D(_090_),
    .SE(shift_enable),
    .SI(_011_));
 SDFHx1_ASAP7_75t_L \u_link0.stage[0][2]$_SDFF_PN0_  (.CLK(\u_link0.gclk ),
    .QN(_065_),
    .D(_086_),
    .SE(shift_enable),
    .SI(_062_));
 SDFHx1_ASAP7_75t_L \u_link0.stage[0][3]$_SDFF_PN0_  (.CLK(\u_link0.gclk ),
    .QN(_009_),
    .D(_153_),
    .SE(shift_enable),
    .SI(_010_));
 SDFHx1_ASAP7_75t_L \u_link0.stage[0][4]$_SDFF_PN0_  (.CLK(\u_link0.gclk ),
    .QN(_010_),
    .D(_152_),
    .SE(shift_enable),
    .SI(_018_));
 SDFHx1_ASAP7_75t_L \u_link0.stage[0][5]$_SDFF_PN0_  (.CLK(\u_link0.gclk ),
    .QN(_011_),
    .D(_151_),
    .SE(shift_enable),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_L \u_link0.stage[0][6]$_SDFF_PN0_  (.CLK(\u_link0.gclk ),
    .QN(_012_),
    .D(_150_),
    .SE(shift_enable),
    .SI(_065_));
 SDFHx1_ASAP7_75t_L \u_link0.stage[0][7]$_SDFF_PN0_  (.CLK(\u_link0.gclk ),
    .QN(_061_),
    .D(_091_),
    .SE(shift_enable),
    .SI(_060_));
 ICGx1_ASAP7_75t_L \u_link0.u_gate.u_cell  (.ENA(\u_link0.u_gate.enable ),
    .GCLK(\u_link0.gclk ),
    .SE(shift_enable),
    .CLK(clk_phase0));
 SDFHx1_ASAP7_75t_L \u_link4.count[0]$_SDFF_PN0_  (.CLK(clk_phase1),
    .QN(_006_),
    .D(_109_),
    .SE(shift_enable),
    .SI(_046_));
 SDFHx1_ASAP7_75t_L \u_link4.count[1]$_SDFF_PN0_  (.CLK(clk_phase1),
    .QN(_046_),
    .D(_108_),
    .SE(shift_enable),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_L \u_link4.stage[0][0]$_SDFF_PN0_  (.CLK(\u_link4.gclk ),
    .QN(_040_),
    .D(_115_),
    .SE(shift_enable),
    .SI(_058_));
 SDFHx1_ASAP7_75t_L \u_link4.stage[0][1]$_SDFF_PN0_  (.CLK(\u_link4.gclk ),
    .QN(_041_),
    .D(_114_),
    .SE(shift_enable),
    .SI(_042_));
 SDFHx1_ASAP7_75t_L \u_link4.stage[0][2]$_SDFF_PN0_  (.CLK(\u_link4.gclk ),
    .QN(_042_),
    .D(_113_),
    .SE(shift_enable),
    .SI(_043_));
 SDFHx1_ASAP7_75t_L \u_link4.stage[0][3]$_SDFF_PN0_  (.CLK(\u_link4.gclk ),
    .QN(_043_),
    .D(_112_),
    .SE(shift_enable),
    .SI(_044_));
 SDFHx1_ASAP7_75t_L \u_link4.stage[0][4]$_SDFF_PN0_  (.CLK(\u_link4.gclk ),
    .QN(_044_),
    .D(_111_),
    .SE(shift_enable),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_L \u_link4.stage[0][5]$_SDFF_PN0_  (.CLK(\u_link4.gclk ),
    .QN(_045_),
    .D(_110_),
    .SE(shift_enable),
    .SI(_040_));
 SDFHx1_ASAP7_75t_L \u_link4.stage[0][6]$_SDFF_PN0_  (.CLK(\u_link4.gclk ),
    .QN(_058_),
    .D(_095_),
    .SE(shift_enable),
    .SI(_038_));
 ICGx1_ASAP7_75t_L \u_link4.u_gate.u_cell  (.ENA(\u_link4.u_gate.enable ),
    .GCLK(\u_link4.gclk ),
    .SE(shift_enable),
    .CLK(clk_phase1));
 SDFHx1_ASAP7_75t_L \u_local_in.count[0]$_SDFF_PN0_  (.CLK(clk_phase0),
    .QN(_007_),
    .D(_098_),
    .SE(shift_enable),
    .SI(_006_));
 SDFHx1_ASAP7_75t_L \u_local_in.count[1]$_SDFF_PN0_  (.CLK(clk_phase0),
    .QN(_057_),
    .D(_096_),
    .SE(shift_enable),
    .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_L \u_local_in.stage[0][0]$_SDFF_PN0_  (.CLK(\u_local_in.gclk ),
    .QN(_048_),
    .D(_106_),
    .SE(shift_enable),
    .SI(_061_));
 SDFHx1_ASAP7_75t_L \u_local_in.stage[0][1]$_SDFF_PN0_  (.CLK(\u_local_in.gclk ),
    .QN(_049_),
    .D(_105_),
    .SE(shift_enable),
    .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_L \u_local_in.stage[0][2]$_SDFF_PN0_  (.CLK(\u_local_in.gclk ),
    .QN(_050_),
    .D(_104_),
    .SE(shift_enable),
    .SI(_052_));
 SDFHx1_ASAP7_75t_L \u_local_in.stage[0][3]$_SDFF_PN0_  (.CLK(\u_local_in.gclk ),
    .QN(_052_),
    .D(_102_),
    .SE(shift_enable),
    .SI(_054_));
 SDFHx1_ASAP7_75t_L \u_local_in.stage[0][4]$_SDFF_PN0_  (.CLK(\u_local_in.gclk ),
    .QN(_054_),
    .D(_100_),
    .SE(shift_enable),
    .SI(_049_));
 SDFHx1_ASAP7_75t_L \u_local_in.stage[0][5]$_SDFF_PN0_  (.CLK(\u_local_in.gclk ),
    .QN(_059_),
    .D(_093_),
    .SE(shift_enable),
    .SI(_048_));
 ICGx1_ASAP7_75t_L \u_local_in.u_gate.u_cell  (.ENA(\u_local_in.u_gate.enable ),
    .GCLK(\u_local_in.gclk ),
    .SE(shift_enable),
    .CLK(clk_phase0));
 SDFHx1_ASAP7_75t_L \u_merge.count[0]$_SDFF_PN0_  (.CLK(clk_phase2),
    .QN(_005_),
    .D(_118_),
    .SE(shift_enable),
    .SI(_067_));
 SDFHx1_ASAP7_75t_L \u_merge.count[1]$_SDFF_PN0_  (.CLK(clk_phase2),
    .QN(_039_),
    .D(_117_),
    .SE(shift_enable),
    .SI(_005_));
 SDFHx1_ASAP7_75t_L \u_merge.stage[0][0]$_SDFF_PN0_  (.CLK(\u_merge.gclk ),
    .QN(_030_),
    .D(_127_),
    .SE(shift_enable),
    .SI(_031_));
 SDFHx1_ASAP7_75t_L \u_merge.stage[0][1]$_SDFF_PN0_  (.CLK(\u_merge.gclk ),
    .QN(_031_),
    .D(_126_),
    .SE(shift_enable),
    .SI(_034_));
 SDFHx1_ASAP7_75t_L \u_merge.stage[0][2]$_SDFF_PN0_  (.CLK(\u_merge.gclk ),
    .QN(_032_),
    .D(_125_),
    .SE(shift_enable),
    .SI(_039_));
 SDFHx1_ASAP7_75t_L \u_merge.stage[0][3]$_SDFF_PN0_  (.CLK(\u_merge.gclk ),
    .QN(_033_),
    .D(_124_),
    .SE(shift_enable),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L \u_merge.stage[0][4]$_SDFF_PN0_  (.CLK(\u_merge.gclk ),
    .QN(_034_),
    .D(_123_),
    .SE(shift_enable),
    .SI(_033_));
 SDFHx1_ASAP7_75t_L \u_merge.stage[0][5]$_SDFF_PN0_  (.CLK(\u_merge.gclk ),
    .QN(_035_),
    .D(_122_),
    .SE(shift_enable),
    .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_L \u_merge.stage[0][6]$_SDFF_PN0_  (.CLK(\u_merge.gclk ),
    .QN(_036_),
    .D(_121_),
    .SE(shift_enable),
    .SI(_035_));
 SDFHx1_ASAP7_75t_L \u_merge.stage[0][7]$_SDFF_PN0_  (.CLK(\u_merge.gclk ),
    .QN(_037_),
    .D(_120_),
    .SE(shift_enable),
    .SI(_056_));
 SDFHx1_ASAP7_75t_L \u_merge.stage[0][8]$_SDFF_PN0_  (.CLK(\u_merge.gclk ),
    .QN(_038_),
    .D(_119_),
    .SE(shift_enable),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_L \u_merge.stage[0][9]$_SDFF_PN0_  (.CLK(\u_merge.gclk ),
    .QN(_056_),
    .D(_097_),
    .SE(shift_enable),
    .SI(_036_));
 ICGx1_ASAP7_75t_L \u_merge.u_gate.u_cell  (.ENA(\u_merge.u_gate.enable ),
    .GCLK(\u_merge.gclk ),
    .SE(shift_enable),
    .CLK(clk_phase2));
 SDFHx1_ASAP7_75t_L \u_sync_bist.stage1_reg$_DFF_P_  (.CLK(clk_phase3),
    .QN(_067_),
    .D(net32),
    .SE(shift_enable),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_L \u_sync_bist.stage2_reg$_DFF_P_  (.CLK(clk_phase3),
    .QN(_068_),
    .D(\u_sync_bist.stage1_reg ),
    .SE(shift_enable),
    .SI(_003_));
 SDFHx1_ASAP7_75t_L \u_sync_cfg.stage1_reg$_DFF_P_  (.CLK(clk_config),
    .QN(_069_),
    .D(net26),
    .SE(shift_enable),
    .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L \u_sync_cfg.stage2_reg$_DFF_P_  (.CLK(clk_config),
    .QN(_070_),
    .D(\u_sync_cfg.stage1_reg ),
    .SE(shift_enable),
    .SI(_002_));
 SDFHx1_ASAP7_75t_L \u_sync_core.stage1_reg$_DFF_P_  (.CLK(clk_phase3),
    .QN(_071_),
    .D(net27),
    .SE(shift_enable),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \u_sync_core.stage2_reg$_DFF_P_  (.CLK(clk_phase3),
    .QN(_024_),
    .D(\u_sync_core.stage1_reg ),
    .SE(shift_enable),
    .SI(_071_));
 assign scan_out[0] = _066_;
 assign scan_out[10] = _041_;
 assign scan_out[11] = _008_;
 assign scan_out[12] = _009_;
 assign scan_out[13] = _012_;
 assign scan_out[14] = _059_;
 assign scan_out[15] = _050_;
 assign scan_out[1] = _055_;
 assign scan_out[2] = _016_;
 assign scan_out[3] = _070_;
 assign scan_out[4] = _020_;
 assign scan_out[5] = _068_;
 assign scan_out[6] = _032_;
 assign scan_out[7] = _030_;
 assign scan_out[8] = _037_;
 assign scan_out[9] = _045_;
endmodule
