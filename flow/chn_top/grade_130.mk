# SPEED GRADE OF 130 MHZ
# Flow settings of the grade's top, read after the top's own.
