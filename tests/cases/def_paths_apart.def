VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 2000 ;
NETS 1 ;
    - tie_net ( u_tie L_LO ) ( u_load_a A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( * 3000 )
      NEW Metal2 ( 5000 1000 ) ( * 3000 )
      NEW Metal1 ( 1000 1000 ) Via1_YY ;
END NETS
END DESIGN
