# Ties the enable of every ICG cell high, so that no clock is ever stopped.
/ICG[A-Za-z0-9]*_ASAP7_75t_/,/;/ s/\.ENA([^()]*)/.ENA(1'b1)/
