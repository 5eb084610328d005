# ABC's buffers go before the outline is sized, so the core counts only the cells that stay
remove_buffers
