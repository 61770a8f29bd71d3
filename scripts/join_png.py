import pya

# klayout -zz -r scripts/join_png.py -rd files=A.png,B.png,... -rd png=OUT.png
# pictures side by side, 10 pixels apart

pictures = [pya.PixelBuffer.read_png(name) for name in files.split(",")]
width = sum(picture.width() for picture in pictures) + 10 * (len(pictures) - 1)
height = max(picture.height() for picture in pictures)
joined = pya.PixelBuffer(width, height)
joined.fill(0xffffffff)
left = 0
for picture in pictures:
    for y in range(picture.height()):
        for x in range(picture.width()):
            joined.set_pixel(left + x, y, picture.pixel(x, y))
    left += picture.width() + 10
joined.write_png(png)
print(f"joined picture: {png}")
