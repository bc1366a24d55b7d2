VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ambleside_acct ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 267570 ) ( 112752 267570 ) ( 112752 195480 ) ( 460000 195480 ) ( 460000 0 ) ;
COMPONENTS 8 ;
    - u_part0 acct_partition + FIXED ( 0 0 ) N ;
    - u_part1 acct_partition + FIXED ( 112752 0 ) N ;
    - u_part2 acct_partition + FIXED ( 233840 0 ) N ;
    - u_part3 acct_partition + FIXED ( 346592 0 ) N ;
    - u_desc_fifo/u_ram/g_macro\[0\].u_ram fakeregfile_64x64 + FIXED ( 46832 239568 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 102114 196020 ) N ;
    - buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 20000 200000 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 30000 200000 ) N ;
END COMPONENTS
END DESIGN
