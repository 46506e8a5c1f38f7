# R26: the row word count kept in 10 bits
s/row_words <= code_row_end ? 11'd0 : row_words + 11'(word_done);/row_words <= code_row_end ? 11'd0 : 11'(10'(row_words + 11'(word_done)));/
